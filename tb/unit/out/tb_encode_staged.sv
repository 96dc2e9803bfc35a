// Staged 8b/10b encoder testbench: every character and disparity against encode_8b10b.
`timescale 1ns/1ps
module tb_encode_staged;

  logic       clk = 1'b0;
  logic       load = 1'b0;
  logic [7:0] data;
  logic       k, rd;
  logic [9:0] code_single, code_staged;
  logic       rd_single, rd_staged;
  int         errors = 0;

  encode_8b10b single (
    .data, .k, .rd_in(rd), .code(code_single), .rd_out(rd_single)
  );
  encode_8b10b_staged staged (
    .clk, .load, .data, .k, .rd_in(rd), .code(code_staged), .rd_out(rd_staged)
  );

  // EXHAUSTIVE COMPARE
  // Every data and control input is compared, including control codes that
  // the link never sends, because the transmitter relies on equal outputs.
  initial begin
    for (int value = 0; value < 512; value++)
      for (int disparity = 0; disparity < 2; disparity++) begin
        {k, data} = 9'(value);
        rd = disparity[0];
        load = 1'b1;
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        load = 1'b0;
        #1;
        if (code_staged !== code_single || rd_staged !== rd_single) begin
          errors++;
          $display("k %0d data %h rd %0d: staged %b %0d, single %b %0d", k, data, rd,
                   code_staged, rd_staged, code_single, rd_single);
        end
      end

    if (errors == 0)
      $display("PASS tb_encode_staged, 1024 inputs");
    else
      $display("FAIL tb_encode_staged, %0d of 1024 inputs differ", errors);
    $finish;
  end

endmodule
