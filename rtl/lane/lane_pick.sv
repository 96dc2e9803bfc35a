// One of sixteen bits, chosen by a lane number.
module lane_pick (
  input  logic [15:0] lanes,
  input  logic [3:0]  lane,
  output logic        picked
);

  logic [3:0] quarter;
  logic [3:0] low;
  logic       high;

  // The mapper builds a 16-to-1 multiplexer from 13 LUTs, and five 4-to-1
  // steps of two LUTs each take 10. The first LUT of a step passes select
  // bit 0 on while select bit 1 is high, and the second then uses it to
  // choose between the upper inputs. Both are kept as modules, because the
  // mapper would otherwise restructure them.
  for (genvar q = 0; q < 4; q++) begin : quarters
    pick_low  first  (.data(lanes[4*q +: 2]), .select(lane[1:0]), .picked(low[q]));
    pick_high second (.data(lanes[4*q + 2 +: 2]), .low(low[q]), .select(lane[1]), .picked(quarter[q]));
  end

  pick_low  first  (.data(quarter[1:0]), .select(lane[3:2]), .picked(high));
  pick_high second (.data(quarter[3:2]), .low(high), .select(lane[3]), .picked(picked));

endmodule
