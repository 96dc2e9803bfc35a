// Capture, elastic FIFO and aligner of each lane as in the lane slice, with the shared alignment engine.
module lane_tb_top
  import lane_pkg::*;
#(
  parameter int ACTIVE = 16
) (
  input  logic                       capture_clk,
  input  logic [ACTIVE-1:0]          capture_reset,
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic [ACTIVE-1:0][3:0]     iddr_q,
  input  logic [ACTIVE-1:0]          rs_valid,
  input  logic [ACTIVE-1:0]          rs_fix,
  input  logic [ACTIVE-1:0][5:0]     rs_fix_word,
  input  logic [ACTIVE-1:0][4:0]     rs_fix_symbol,
  input  logic [ACTIVE-1:0][3:0]     rs_fix_value,
  input  logic [ACTIVE-1:0]          rs_header_ok,
  input  logic [ACTIVE-1:0]          rs_uncorrectable,
  input  logic [ACTIVE-1:0][2:0]     rs_corrected,
  input  logic [ACTIVE-1:0]          lane_disable,
  input  logic [ACTIVE-1:0]          realign,
  input  logic                       plant_drop,        // every slip drops a sample
  output logic [ACTIVE-1:0]          frame_valid,
  output logic [ACTIVE-1:0][119:0]   frame,
  output logic [ACTIVE-1:0]          frame_deliver,
  output logic [ACTIVE-1:0]          frame_first,
  output logic [ACTIVE-1:0][31:0]    frame_count,
  output logic [ACTIVE-1:0]          delay_loadn,       // aligner side
  output logic [ACTIVE-1:0]          capture_loadn,
  output logic [ACTIVE-1:0]          delay_move,
  output logic [ACTIVE-1:0]          delay_direction,
  output logic [ACTIVE-1:0]          locked,
  output logic [ACTIVE-1:0]          delivering,
  output logic [ACTIVE-1:0][6:0]     tap,
  output logic [ACTIVE-1:0][6:0]     offset,
  output logic [ACTIVE-1:0][7:0]     relock_count,
  output logic [ACTIVE-1:0]          lock_lost,
  output logic [ACTIVE-1:0]          locked_event,
  output logic [ACTIVE-1:0]          rd_error,

  // PROBES
  output logic [ACTIVE-1:0][4:0]     rd_level,
  output logic [ACTIVE-1:0]          recentre,
  output logic [ACTIVE-1:0]          splice,            // the capture moves its boundary after this write
  output logic [ACTIVE-1:0]          write_step,
  output logic [ACTIVE-1:0][3:0]     write_slot,
  output logic [ACTIVE-1:0]          read_step,         // every read enters the assembly register
  output logic [ACTIVE-1:0][3:0]     read_slot,
  output logic [ACTIVE-1:0]          judging,           // the search judges the frame presented last

  // HANDSHAKE PROBES
  output logic [ACTIVE-1:0]          track_pending,     // up bus, voted in the lane
  output logic [ACTIVE-1:0]          track_fresh,       // first cycle of pending
  output logic [ACTIVE-1:0]          track_leading,     // flags of the pending frame
  output logic [ACTIVE-1:0]          track_trailing,
  output logic [ACTIVE-1:0][3:0]     track_down,        // down bus of the lane
  output logic [ACTIVE-1:0][4:0]     align_cycle,
  output logic [ACTIVE-1:0][6:0]     align_count,
  output logic [ACTIVE-1:0][3:0]     align_loading,
  output logic [ACTIVE-1:0]          align_request,
  output logic [3:0]                 track_visit,
  output logic                       track_decide,      // decision on the entry written in this cycle
  output logic [3:0]                 track_decided,     // its lane
  output logic [TRACK_BITS-1:0]      track_entry,       // voted entry registered at the last visit
  output int                         pending_bit        // of pending in an aligner copy
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES*ENGINE_UP_BITS-1:0]   lanes_up;
  logic [LANES*ENGINE_DOWN_BITS-1:0] lanes_down;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < ACTIVE; k++) begin : lane
    logic        wr_en;
    logic [19:0] wr_word;
    logic        rd_en;
    logic [19:0] rd_word;
    logic        restart;
    logic        recentre_up;
    logic        slip;

    lane_capture capture (.clk(capture_clk), .reset(capture_reset[k]), .iddr_q(iddr_q[k]), .recentre(recentre[k]),
                          .recentre_up(recentre_up || plant_drop), .slip, .delay_loadn(capture_loadn[k]), .wr_en,
                          .wr_word);

    lane_fifo fifo (.wr_clk(capture_clk), .wr_reset(capture_reset[k]), .wr_en, .wr_word,
                    .rd_clk(core_clk), .rd_reset(core_reset), .rd_en, .rd_word, .rd_level(rd_level[k]),
                    .rd_error(rd_error[k]), .restart);

    assign splice[k]     = capture.splice;
    assign write_step[k] = fifo.write_step;
    assign write_slot[k] = fifo.write_count[3:0];
    assign read_step[k]  = rd_en;
    assign read_slot[k]  = fifo.count[3:0];
    assign judging[k]    = align.tick && align.counting && align.s.mode == MODE_SEARCH;

    lane_align align (.clk(core_clk), .reset(core_reset), .rd_en, .rd_word, .rd_level(rd_level[k]),
                      .rd_error(rd_error[k]), .restart, .frame_valid(frame_valid[k]),
                      .frame(frame[k]), .frame_deliver(frame_deliver[k]),
                      .frame_first(frame_first[k]), .frame_count(frame_count[k]),
                      .rs_valid(rs_valid[k]), .rs_header_ok(rs_header_ok[k]),
                      .rs_uncorrectable(rs_uncorrectable[k]), .rs_corrected(rs_corrected[k]),
                      .rs_fix(rs_fix[k]), .rs_fix_word(rs_fix_word[k]), .rs_fix_symbol(rs_fix_symbol[k]),
                      .rs_fix_value(rs_fix_value[k]),
                      .delay_loadn(delay_loadn[k]), .delay_move(delay_move[k]),
                      .delay_direction(delay_direction[k]), .recentre(recentre[k]), .recentre_up, .slip,
                      .lane_disable(lane_disable[k]),
                      .realign(realign[k]), .locked(locked[k]), .delivering(delivering[k]),
                      .tap(tap[k]), .offset(offset[k]), .relock_count(relock_count[k]),
                      .lock_lost(lock_lost[k]), .locked_event(locked_event[k]), .locked_waiting(1'b0),
                      .engine_up(lanes_up[k*ENGINE_UP_BITS +: ENGINE_UP_BITS]),
                      .engine_down(lanes_down[k*ENGINE_DOWN_BITS +: ENGINE_DOWN_BITS]));
  end

  if (ACTIVE < LANES) begin : idle
    assign lanes_up[LANES*ENGINE_UP_BITS-1:ACTIVE*ENGINE_UP_BITS] = '0;
  end

  align_engine engine (.clk(core_clk), .reset(core_reset), .lanes_up, .lanes_down);

  // HANDSHAKE PROBES
  // The aligner copy is {flight, loss_due, feed, state}, so pending sits
  // LANE_BITS above its place in the feed.
  function automatic int feed_pending_place();
    lane_feed_t probe;
    probe         = '0;
    probe.pending = 1'b1;
    for (int i = 0; i < FEED_BITS; i++)
      if (probe[i]) return i;
    return -1;
  endfunction

  assign pending_bit   = LANE_BITS + feed_pending_place();
  assign track_visit   = engine.t.visit;
  assign track_decide  = engine.judged;
  assign track_decided = engine.written;
  assign track_entry   = engine.t.entry;

  for (genvar k = 0; k < ACTIVE; k++) begin : probe
    assign track_pending[k] = lanes_up[k*ENGINE_UP_BITS + UP_PENDING];
    assign track_fresh[k]   = lane[k].align.feed.pending && lane[k].align.feed.judge == 3'd1;
    assign track_leading[k] = lanes_up[k*ENGINE_UP_BITS + UP_LEADING];
    assign track_trailing[k] = lanes_up[k*ENGINE_UP_BITS + UP_TRAILING];
    assign track_down[k]    = lanes_down[k*ENGINE_DOWN_BITS +: ENGINE_DOWN_BITS];
    assign align_cycle[k]   = lane[k].align.s.cycle;
    assign align_count[k]   = lane[k].align.s.count;
    assign align_loading[k] = lane[k].align.s.loading;
    assign align_request[k] = lane[k].align.s.request;
  end

endmodule
