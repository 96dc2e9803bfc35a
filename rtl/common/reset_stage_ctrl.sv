// One copy of a local reset stage, loaded from its own synchroniser copy.
(* keep_hierarchy *)
module reset_stage_ctrl (
  input  logic clk,
  input  logic reset_n,   // this copy of the domain synchroniser, low in reset
  output logic state_q
);

  // Starts at zero from configuration, in reset like the synchroniser
  (* keep *) logic stage;

  always_ff @(posedge clk)
    stage <= reset_n;

  assign state_q = stage;

endmodule
