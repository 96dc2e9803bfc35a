// Packs the four slow-control bits of each delivered frame into 8-byte groups.
module slow_control
  import builder_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        frame,          // delivered frame
  input  logic        first,
  input  logic        lane_lost,
  input  logic [3:0]  nibble,
  input  logic        enable,
  output logic        group_valid,
  output logic [63:0] group,          // byte b in bits 8b+7:8b
  output logic [15:0] group_count
);

  logic [SLOW_CONTROL_BITS-1:0] state_a, state_b, state_c, voted;
  slow_control_state_t          s, n;
  logic [3:0]                   index;
  logic [59:0]                  assembly;       // earlier frames of the group, first in the top nibble
  logic [63:0]                  shifted;
  logic [63:0]                  complete;

  // CONTROL COPIES
  tmr_register #(.WIDTH(SLOW_CONTROL_BITS)) copy_a (.clk, .reset, .next(n), .state_q(state_a));
  tmr_register #(.WIDTH(SLOW_CONTROL_BITS)) copy_b (.clk, .reset, .next(n), .state_q(state_b));
  tmr_register #(.WIDTH(SLOW_CONTROL_BITS)) copy_c (.clk, .reset, .next(n), .state_q(state_c));

  vote3 #(.WIDTH(SLOW_CONTROL_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(voted));

  assign s = slow_control_state_t'(voted);

  // NEXT STATE
  // Count and position step as one 20-bit counter, so the sixteenth frame of
  // a group carries into the count and neither needs a hold multiplexer.
  logic group_end;

  assign index              = (lane_lost || (frame && (first || !enable))) ? 4'd0 : s.index;
  assign group_end          = frame && enable && index == 4'd15;
  assign {n.count, n.index} = {s.count, index} + 20'(frame && enable);

  // ASSEMBLY
  // Frame j of a group goes to byte j/2, even frames in the high nibble. A
  // group is taken only after sixteen shifts, so the register needs no clear.
  always_ff @(posedge clk) begin
    if (frame && enable)
      assembly <= {assembly[55:0], nibble};
  end

  assign shifted = {assembly, nibble};

  always_comb
    for (int b = 0; b < 8; b++) begin
      complete[8*b + 4 +: 4] = shifted[63 - 8*b -: 4];
      complete[8*b +: 4]     = shifted[59 - 8*b -: 4];
    end

  // LAST COMPLETE GROUP
  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group       <= '0;
      group_count <= '0;
    end else begin
      group_valid <= group_end;
      if (group_end) begin
        group       <= complete;
        group_count <= s.count;
      end
    end
  end

endmodule
