// Local triplicated stage of a domain reset, placed among the units it serves.
module reset_stage (
  input  logic       clk,
  input  logic [2:0] reset_n,   // synchroniser copies a, b, c, low in reset
  output logic       reset
);

  logic state_a, state_b, state_c;
  logic released;

  // Each copy takes its own synchroniser copy rather than their vote. The
  // long route from the synchroniser then runs from flop to flop with no
  // logic on it, and an upset in one synchroniser copy or its route reaches
  // one copy here and is outvoted.
  reset_stage_ctrl copy_a (.clk, .reset_n(reset_n[0]), .state_q(state_a));
  reset_stage_ctrl copy_b (.clk, .reset_n(reset_n[1]), .state_q(state_b));
  reset_stage_ctrl copy_c (.clk, .reset_n(reset_n[2]), .state_q(state_c));

  vote3 #(.WIDTH(1)) voter (.a(state_a), .b(state_b), .c(state_c), .q(released));

  // Kept so that the vote stays one LUT beside the stage and is not copied
  // into the next-state logic of every unit it feeds.
  (* keep *) logic local_reset;

  assign local_reset = ~released;
  assign reset = local_reset;

endmodule
