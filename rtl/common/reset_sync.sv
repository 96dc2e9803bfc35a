// Triplicated 2-flop synchroniser that turns the supervisor's release into a domain reset.
module reset_sync (
  input  logic       clk,
  input  logic [2:0] released,   // one supervisor flop per copy, asynchronous
  output logic       reset_a,
  output logic       reset_b,
  output logic       reset_c,
  output logic       reset
);

  logic [1:0] state_a, state_b, state_c;

  reset_sync_ctrl copy_a (.clk, .released(released[0]), .state_a, .state_b, .state_c, .state_q(state_a));
  reset_sync_ctrl copy_b (.clk, .released(released[1]), .state_a, .state_b, .state_c, .state_q(state_b));
  reset_sync_ctrl copy_c (.clk, .released(released[2]), .state_a, .state_b, .state_c, .state_q(state_c));

  // The stages start at zero from configuration, so the domain starts in reset
  assign reset_a = ~state_a[1];
  assign reset_b = ~state_b[1];
  assign reset_c = ~state_c[1];

  vote3 #(.WIDTH(1)) voter (.a(reset_a), .b(reset_b), .c(reset_c), .q(reset));

endmodule
