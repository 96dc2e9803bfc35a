// Table 8b/10b encoder testbench: every character and disparity against encode_8b10b.
`timescale 1ns/1ps
module tb_encode_table;

  logic [7:0] data;
  logic       k, rd;
  logic [9:0] code_single, code_table;
  logic       rd_single, rd_table;
  int         errors = 0;

  encode_8b10b single (
    .data, .k, .rd_in(rd), .code(code_single), .rd_out(rd_single)
  );
  encode_8b10b_table table_encoder (
    .data, .k, .rd_in(rd), .code(code_table), .rd_out(rd_table)
  );

  // EXHAUSTIVE COMPARE
  // Every data and control input is compared, including control codes that
  // the link never sends, because the transmitter relies on equal outputs.
  initial begin
    for (int value = 0; value < 512; value++)
      for (int disparity = 0; disparity < 2; disparity++) begin
        {k, data} = 9'(value);
        rd = disparity[0];
        #1;
        if (code_table !== code_single || rd_table !== rd_single) begin
          errors++;
          $display("k %0d data %h rd %0d: table %b %0d, single %b %0d", k, data, rd,
                   code_table, rd_table, code_single, rd_single);
        end
      end

    if (errors == 0)
      $display("PASS tb_encode_table, 1024 inputs");
    else
      $display("FAIL tb_encode_table, %0d of 1024 inputs differ", errors);
    $finish;
  end

endmodule
