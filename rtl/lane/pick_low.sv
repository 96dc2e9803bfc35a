// First LUT of a two-LUT 4-to-1 step.
(* keep_hierarchy *)
module pick_low (
  input  logic [1:0] data,
  input  logic [1:0] select,
  output logic       picked
);

  assign picked = select[1] ? select[0] : data[select[0]];

endmodule
