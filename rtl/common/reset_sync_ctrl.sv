// One copy of a triplicated 2-flop reset synchroniser.
(* keep_hierarchy *)
module reset_sync_ctrl (
  input  logic       clk,
  input  logic       released,  // this copy's supervisor flop, asynchronous
  input  logic [1:0] state_a,
  input  logic [1:0] state_b,
  input  logic [1:0] state_c,
  output logic [1:0] state_q
);

  // The second stage leaves as the copy's release and is voted in every
  // reset_stage, so its voted value is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] state;
  /* verilator lint_on UNUSEDSIGNAL */

  vote3 #(.WIDTH(2)) voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  (* keep, async_reg *) logic [1:0] stages;

  always_ff @(posedge clk)
    stages <= {state[0], released};

  assign state_q = stages;

endmodule
