// Next value of the RS decoder step counter, from the voted step.
module rs_decoder_next (
  input  logic       in_valid,
  input  logic [3:0] step,
  output logic [3:0] next
);

  localparam logic [3:0] LAST_STEP = 4'd13;

  always_comb begin
    if (in_valid)
      next = 4'd1;
    else if (step == '0 || step >= LAST_STEP)
      next = '0;
    else
      next = step + 4'd1;
  end

endmodule
