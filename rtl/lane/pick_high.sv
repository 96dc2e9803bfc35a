// Second LUT of a two-LUT 4-to-1 step.
(* keep_hierarchy *)
module pick_high (
  input  logic [1:0] data,
  input  logic       low,
  input  logic       select,
  output logic       picked
);

  assign picked = select ? data[low] : low;

endmodule
