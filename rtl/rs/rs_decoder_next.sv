// Next value of the RS decoder step counter and the step decodes, from the voted step.
module rs_decoder_next (
  input  logic       in_valid,
  input  logic [3:0] step,
  output logic [3:0] next,
  output logic [5:1] group,         // syndrome steps 1 to 5, one-hot
  output logic       select,        // codeword 1 into the key equation, steps 7 and 8
  output logic       applying,      // steps 9 to 12
  output logic       first_store,   // step 9
  output logic       second_store,  // step 11
  output logic       last           // step 13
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

  for (genvar g = 1; g <= 5; g++) begin : group_decode
    assign group[g] = (step == 4'(g));
  end

  assign select = (step == 4'd7) || (step == 4'd8);
  assign applying = (step >= 4'd9) && (step <= 4'd12);
  assign first_store = (step == 4'd9);
  assign second_store = (step == 4'd11);
  assign last = (step == LAST_STEP);

endmodule
