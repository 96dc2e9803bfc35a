// Triplicated 2-flop synchroniser that turns the supervisor's release into the three copies of a domain reset.
module reset_sync (
  input  logic       clk,
  input  logic [2:0] released,   // one supervisor flop per copy, asynchronous
  output logic [2:0] reset_n     // second stage of copies a, b, c, low in reset
);

  logic [1:0] state_a, state_b, state_c;

  reset_sync_ctrl copy_a (.clk, .released(released[0]), .state_a, .state_b, .state_c, .state_q(state_a));
  reset_sync_ctrl copy_b (.clk, .released(released[1]), .state_a, .state_b, .state_c, .state_q(state_b));
  reset_sync_ctrl copy_c (.clk, .released(released[2]), .state_a, .state_b, .state_c, .state_q(state_c));

  // The stages start at zero from configuration, so the domain starts in
  // reset. The copies leave unvoted and are voted in each reset_stage.
  assign reset_n = {state_c[1], state_b[1], state_a[1]};

endmodule
