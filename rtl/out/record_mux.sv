// Record mux: round robin over lane and held record sources into the record FIFO as two SECDED words.
module record_mux #(
  parameter int LANES = 16,
  parameter int SOURCES = 3,
  localparam int ALL = LANES + SOURCES,
  localparam int INDEX_BITS = (ALL > 1) ? $clog2(ALL) : 1,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                      clk,       // core
  input  logic                      reset,

  // Lane n is source n. Its record and group are zero except in the two
  // cycles after lane_load, the first of which has lane_hold, and its group
  // in the cycle after lane_peek.
  input  logic [LANES-1:0]          lane_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][127:0]   lane_record,     // lane layout, bytes 0 to 2 unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][63:0]    lane_group,      // bytes 8 to 15 of a slow-control record
  output logic [LANES-1:0]          lane_load,
  output logic [LANES-1:0]          lane_hold,
  output logic [LANES-1:0]          lane_peek,       // load the group alone, for a read

  // Held source s is source LANES + s.
  input  logic [SOURCES-1:0]        source_valid,
  input  logic [SOURCES-1:0][127:0] source_record,   // byte k in bits 8k+7:8k
  output logic [SOURCES-1:0]        source_ready,

  // Group read. The request is held until done, which comes with the group
  // in the word register.
  input  logic                      lane_read,
  input  logic [LANE_BITS-1:0]      lane_read_index,
  output logic                      lane_read_done,
  output logic [63:0]               lane_read_data,

  output logic                      wr_en,
  output logic [71:0]               wr_data,
  input  logic                      record_space
);

  localparam int PHASE_BITS = 3;
  localparam int STATE_BITS = INDEX_BITS + PHASE_BITS;

  localparam logic [2:0] IDLE = 3'd0;   // may grant
  localparam logic [2:0] LOAD = 3'd1;   // granted lane loads its record
  localparam logic [2:0] LOW  = 3'd2;   // bytes 0 to 7 taken
  localparam logic [2:0] HIGH = 3'd3;   // first word written, bytes 8 to 15 taken
  localparam logic [2:0] LAST = 3'd4;   // second word written
  localparam logic [2:0] READ_LOAD = 3'd5;   // lane loads its group
  localparam logic [2:0] READ_TAKE = 3'd6;   // group taken into the word register
  localparam logic [2:0] READ_DONE = 3'd7;   // group read done

  // STATE
  logic [STATE_BITS-1:0] state_a, state_b, state_c, state, state_next;
  logic [INDEX_BITS-1:0] granted;   // last granted source
  logic [2:0]            phase;

  tmr_register #(.WIDTH(STATE_BITS)) copy_a (.clk, .reset, .next(state_next), .state_q(state_a));
  tmr_register #(.WIDTH(STATE_BITS)) copy_b (.clk, .reset, .next(state_next), .state_q(state_b));
  tmr_register #(.WIDTH(STATE_BITS)) copy_c (.clk, .reset, .next(state_next), .state_q(state_c));

  vote3 #(.WIDTH(STATE_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  assign {granted, phase} = state;

  // GRANT
  // The search starts after the last granted source and wraps to the lowest
  // valid one, which is the granted source itself if no other is valid. Both
  // searches are balanced trees, because a priority loop over all sources
  // synthesises as a ripple through every source.
  localparam int SPAN = 1 << INDEX_BITS;

  function automatic logic [INDEX_BITS:0] lowest(input logic [ALL-1:0] vector);
    logic [SPAN-1:0]                 any;
    logic [SPAN-1:0][INDEX_BITS-1:0] position;

    any = SPAN'(vector);
    for (int leaf = 0; leaf < SPAN; leaf++)
      position[leaf] = INDEX_BITS'(leaf);

    for (int width = 1; width < SPAN; width = 2 * width)
      for (int node = 0; node < SPAN; node = node + 2 * width) begin
        if (!any[node])
          position[node] = position[node + width];
        any[node] = any[node] | any[node + width];
      end

    return {any[0], position[0]};
  endfunction

  logic                  found, found_after, grant;
  logic [INDEX_BITS-1:0] winner, first, first_after;
  logic [ALL-1:0]        valid, after;

  assign valid = {source_valid, lane_valid};

  always_comb begin
    for (int index = 0; index < ALL; index++)
      after[index] = (index > int'(granted)) & valid[index];
  end

  assign {found, first} = lowest(valid);
  assign {found_after, first_after} = lowest(after);
  assign winner = found_after ? first_after : first;

  // A grant waits until the last word of the record before has moved the
  // FIFO's unit count, so record_space is exact when it is sampled. A group
  // read goes ahead of records and keeps the last granted source, so the
  // round robin carries on after it.
  logic read_start;

  assign read_start = ~reset & (phase == IDLE) & lane_read;
  assign grant = ~reset & (phase == IDLE) & ~lane_read & found & record_space;

  always_comb begin
    state_next = state;
    if (read_start)
      state_next = {granted, READ_LOAD};
    else if (grant)
      state_next = {winner, LOAD};
    else if ((phase == LAST) | (phase == READ_DONE))
      state_next = {granted, IDLE};
    else if ((phase == READ_LOAD) | (phase == READ_TAKE))
      state_next = {granted, lane_read ? phase + 3'd1 : IDLE};
    else if (phase != IDLE)
      state_next = {granted, phase + 3'd1};
  end

  // HANDSHAKES
  // A lane register loaded in LOAD is kept through LOW, so it is read in
  // LOW and HIGH and cleared at the end of HIGH. A held source keeps its
  // record until ready, which comes with the second half.
  always_comb begin
    lane_load    = '0;
    lane_hold    = '0;
    lane_peek    = '0;
    source_ready = '0;
    for (int index = 0; index < LANES; index++) begin
      lane_load[index] = ~reset & (granted == INDEX_BITS'(index)) & (phase == LOAD);
      lane_hold[index] = ~reset & (granted == INDEX_BITS'(index)) & (phase == LOW);
      lane_peek[index] = ~reset & (lane_read_index == LANE_BITS'(index)) & (phase == READ_LOAD);
    end
    for (int index = 0; index < SOURCES; index++)
      source_ready[index] = ~reset & (granted == INDEX_BITS'(LANES + index)) & (phase == HIGH);
  end

  // The peek leaves out lane_read, which holds from the grant of a read until
  // its done outside reset, because the register file and the mux are reset
  // by stages of one domain reset in the same cycle. The request's route from
  // the register file is then not in the path to every lane.
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!reset && phase == READ_LOAD && !lane_read)
      $error("group read request fell in READ_LOAD outside reset");
`endif

  // RECORD BUS
  // Every lane record but the granted one is zero, so the lanes need only an
  // OR. The held sources are gated by the grant and ORed in, and the fields
  // that a lane leaves out are formed here from its code and index.
  logic [127:0]          lanes, held, record;
  logic                  lane_granted;
  logic [3:0]            lane;
  logic [7:0]            code, slot_or_count;
  logic [7:0]            lane_type, lane_byte3, lane_byte4;

  always_comb begin
    lanes = '0;
    for (int index = 0; index < LANES; index++)
      lanes = lanes | lane_record[index] | {lane_group[index], 64'd0};

    // The last granted source may be the reply queue, whose next reply
    // must not reach the word register with a group.
    held = '0;
    for (int index = 0; index < SOURCES; index++)
      held = held | (source_record[index]
                     & {128{(granted == INDEX_BITS'(LANES + index)) & (phase < READ_LOAD)}});
  end

  // Lane layout: byte 3 is the event code, or zero for slow control, and
  // byte 4 the group count's low byte or the overflow slot in bits 1:0.
  assign lane_granted  = (int'(granted) < LANES);
  assign lane          = 4'(granted);
  assign code          = {5'd0, lanes[26:24]};
  assign slot_or_count = lanes[39:32];

  always_comb begin
    lane_type  = fla_pkg::RECORD_EVENT;
    lane_byte3 = code;
    lane_byte4 = {4'd0, lane};
    if (code == 8'd0) begin
      lane_type  = fla_pkg::RECORD_SLOW_CONTROL;
      lane_byte3 = {4'd0, lane};
      lane_byte4 = slot_or_count;
    end else if (code == fla_pkg::EVENT_OVERFLOW) begin
      lane_byte4 = {2'd0, lane, slot_or_count[1:0]};
    end
  end

  always_comb begin
    record = held;
    record[127:40] = held[127:40] | lanes[127:40];
    if (lane_granted)
      record[39:8] = held[39:8] | {lane_byte4, lane_byte3, 8'd0, lane_type};
  end

  // WORDS
  // The halves are taken from the bus into a register and encoded from
  // there, so the lane routes, the encoder and the block RAM input are not
  // one path behind the grant. The register is data, as the records are.
  logic [63:0] half;

  always_ff @(posedge clk)
    half <= (phase == LOW) ? record[63:0] : record[127:64];

  secded72_encode encoder (.data(half), .word(wr_data));

  assign wr_en = ~reset & ((phase == HIGH) | (phase == LAST));

  // GROUP READ
  // The group of the peeked lane is the only lane register on the bus in
  // READ_TAKE, and half takes bytes 8 to 15 there as in any phase but LOW.
  assign lane_read_done = ~reset & lane_read & (phase == READ_DONE);
  assign lane_read_data = half;

endmodule
