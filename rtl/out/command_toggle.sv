// One copy of the command toggle, started from the configured zero and never reset.
(* keep_hierarchy *)
module command_toggle (
  input  logic clk,
  input  logic next,
  output logic state_q
);

  (* keep *) logic state_reg;

  initial state_reg = 1'b0;

  always_ff @(posedge clk)
    state_reg <= next;

  assign state_q = state_reg;

endmodule
