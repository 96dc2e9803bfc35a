// Two local reset stages on one synchroniser, for the triplication check.
module reset_stages (
  input  logic       clk,
  input  logic [2:0] released,
  output logic [1:0] reset
);

  logic [2:0] reset_n;

  reset_sync sync (.clk, .released, .reset_n);

  reset_stage first (.clk, .reset_n, .reset(reset[0]));
  reset_stage second (.clk, .reset_n, .reset(reset[1]));

endmodule
