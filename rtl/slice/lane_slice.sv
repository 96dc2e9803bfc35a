// One lane from the IDDRX2F bits to its block buffer, with its events and slow control.
module lane_slice (
  // CAPTURE DOMAIN
  input  logic            clk_capture,
  input  logic            rst_capture,
  input  logic [3:0]      iddr_q,
  output logic            delay_loadn,
  output logic            delay_move,
  output logic            delay_direction,

  // CORE DOMAIN
  input  logic            clk_core,
  input  logic            rst_core,

  // CONFIGURATION AND STATUS
  input  logic [1:0]      mode,
  input  logic            sc_enable,
  input  logic            lane_disable,
  input  logic            realign,
  input  logic [15:0]     flush_limit_less_one,
  input  logic [3:0]      lane_index,
  output logic [31:0]     status,

  // MONITOR EVENTS
  output logic [monitors_pkg::EVENT_BITS-1:0] events,
  output logic            ecc_corrected,       // lane buffer or builder context
  output logic            ecc_uncorrectable,

  // RECORDS
  output logic            record_valid,
  output logic [127:0]    record,              // record mux lane layout, zero unless loaded
  output logic [63:0]     record_group,        // slow-control group, zero unless loaded
  input  logic            record_load,
  input  logic            record_hold,
  input  logic            record_peek,         // load the group alone

  // MERGE SIDE
  output logic [3:0][2:0] wr_ptr_a,
  output logic [3:0][2:0] wr_ptr_b,
  output logic [3:0][2:0] wr_ptr_c,
  input  logic [3:0][2:0] rd_ptr_a,
  input  logic [3:0][2:0] rd_ptr_b,
  input  logic [3:0][2:0] rd_ptr_c,
  input  logic            b_en,
  input  logic [10:0]     b_addr,
  output logic [71:0]     b_rdata,

  // SHARED ALIGNMENT ENGINE
  output logic [lane_pkg::ENGINE_UP_BITS-1:0]   engine_up,
  input  logic [lane_pkg::ENGINE_DOWN_BITS-1:0] engine_down,

  // PAIR ELINK DATAPATH
  output logic            dp_load,
  output logic [18:0]     dp_bits,
  output logic [1:0]      dp_load_slot,
  output logic            dp_load_stale,
  output logic            dp_search,
  output logic            dp_decode,
  output logic [1:0]      dp_slot,
  output logic            dp_stale,
  output logic            dp_decoded,
  output logic            dp_searched,
  input  logic            dp_turn,
  input  logic            dp_aligned,
  input  logic            dp_comma,
  input  logic            dp_loss,
  input  logic [9:0]      dp_character
);

  // CAPTURE AND ELASTIC FIFO
  logic        wr_en;
  logic [19:0] wr_word;
  logic        rd_en;
  logic [19:0] rd_word;
  logic [4:0]  rd_level;
  logic        rd_error;
  logic        restart;
  logic        recentre;
  logic        recentre_up;
  logic        slip;
  logic        capture_loadn;
  logic        align_loadn;

  lane_capture capture (.clk(clk_capture), .reset(rst_capture), .iddr_q, .recentre, .recentre_up, .slip,
                        .delay_loadn(capture_loadn), .wr_en, .wr_word);

  // Both sides load the tap, the aligner at a restart and the capture side
  // at a re-centre.
  assign delay_loadn = align_loadn && capture_loadn;

  lane_fifo fifo (.wr_clk(clk_capture), .wr_reset(rst_capture), .wr_en, .wr_word,
                  .rd_clk(clk_core), .rd_reset(rst_core), .rd_en, .rd_word, .rd_level,
                  .rd_error, .restart);

  // FRAME ALIGNMENT
  logic         frame_valid;
  logic [119:0] frame;
  logic         frame_deliver;
  logic         frame_first;
  logic [31:0]  frame_count;
  logic         rs_valid;
  logic [83:0]  rs_data;
  logic [1:0]   rs_tag;
  logic         rs_header_ok;
  logic         rs_uncorrectable;
  logic [2:0]   rs_corrected;
  logic         rs_codeword_failed;
  logic         rs_fix;
  logic [5:0]   rs_fix_word;
  logic [4:0]   rs_fix_symbol;
  logic [3:0]   rs_fix_value;
  logic         locked;
  logic         delivering;
  logic [6:0]   tap;
  logic [6:0]   offset;
  logic [7:0]   relock_count;
  logic         lock_lost;
  logic         locked_event;
  logic         locked_pending;               // the locked record waits in the slice

  lane_align align (.clk(clk_core), .reset(rst_core), .rd_en, .rd_word, .rd_level, .rd_error,
                    .restart, .frame_valid, .frame, .frame_deliver, .frame_first, .frame_count,
                    .rs_valid, .rs_header_ok, .rs_uncorrectable, .rs_corrected, .rs_fix, .rs_fix_word,
                    .rs_fix_symbol, .rs_fix_value,
                    .delay_loadn(align_loadn), .delay_move, .delay_direction, .recentre, .recentre_up, .slip,
                    .lane_disable, .realign, .locked, .delivering,
                    .tap, .offset, .relock_count, .lock_lost, .locked_event,
                    .locked_waiting(locked_pending), .engine_up, .engine_down);

  assign status = {8'd0, relock_count, offset, tap, delivering, locked};

  // CORRECTION
  rs_decoder #(.TAG(2)) rs (.clk(clk_core), .reset(rst_core), .in_valid(frame_valid),
                            .in_frame(frame), .in_tag({frame_deliver, frame_first}),
                            .out_valid(rs_valid), .out_data(rs_data), .out_tag(rs_tag),
                            .out_header_ok(rs_header_ok), .out_uncorrectable(rs_uncorrectable),
                            .out_corrected(rs_corrected),
                            .out_codeword_failed(rs_codeword_failed), .out_fix(rs_fix),
                            .out_fix_word(rs_fix_word), .out_fix_symbol(rs_fix_symbol),
                            .out_fix_value(rs_fix_value));

  // DESCRAMBLING AND ELINK DECODING
  logic        step_valid;
  logic [1:0]  char_slot;
  logic        frame_tick;
  logic        slot_restart;
  logic        lane_realigned;
  logic        slot_realigned;
  logic        char_valid;
  logic [7:0]  char_byte;
  logic        char_k;
  logic        char_error;
  logic        char_rs_bad;
  logic        sc_valid;
  logic [63:0] sc_group;
  logic [15:0] sc_count;

  elink_decoder decoder (
    .clk(clk_core), .reset(rst_core), .in_valid(rs_valid), .in_data(rs_data),
    .in_deliver(rs_tag[1]), .in_first(rs_tag[0]), .in_uncorrectable(rs_uncorrectable),
    .lane_lost(lock_lost), .mode, .pair_lane(lane_index[0]), .step_valid, .char_slot,
    .frame_tick, .slot_restart, .lane_realigned, .slot_realigned, .char_valid, .char_byte,
    .char_k, .char_error, .char_rs_bad, .sc_enable, .sc_valid, .sc_group, .sc_count,
    .dp_load, .dp_bits, .dp_load_slot, .dp_load_stale, .dp_search, .dp_decode, .dp_slot,
    .dp_stale, .dp_decoded, .dp_searched, .dp_turn, .dp_aligned, .dp_comma, .dp_loss,
    .dp_character
  );

  // BLOCK BUILDING
  logic        a_en;
  logic        a_we;
  logic [10:0] a_addr;
  logic [71:0] a_wdata;
  logic [71:0] a_rdata;
  logic        overflow_valid;
  logic        chunk_closed;
  logic        block_closed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  overflow_elink;         // the lane part is known here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] overflow_sequence;

  block_builder builder (
    .clk(clk_core), .reset(rst_core), .lane_index, .flush_limit_less_one, .step_valid, .char_slot,
    .frame_tick, .slot_restart, .lane_realigned, .slot_realigned, .char_valid, .char_byte,
    .char_k, .char_error, .char_rs_bad, .a_en, .a_we, .a_addr, .a_wdata, .wr_ptr_a, .wr_ptr_b,
    .wr_ptr_c, .rd_ptr_a, .rd_ptr_b, .rd_ptr_c, .a_rdata, .ecc_corrected, .ecc_uncorrectable,
    .overflow_valid, .overflow_elink, .overflow_sequence, .chunk_closed, .block_closed
  );

  // LANE BUFFER

  ebr_dual #(.DEPTH(2048), .B_CLEAR(1'b1)) buffer (
    .a_clk(clk_core), .a_en, .a_we, .a_addr, .a_wdata, .a_rdata,
    .b_clk(clk_core), .b_en, .b_we(1'b0), .b_addr, .b_wdata(72'd0), .b_rdata
  );

  // MONITOR EVENTS
  // Codeword failures come at steps 9 and 11 of the decoder and are summed
  // up to its result, so that a frame cut short by a restart counts none.
  // The chunk pulse leaves the builder's step logic and is registered here
  // to keep it off the long route to the monitors.
  logic [1:0] failed_codewords;
  logic       recentre_seen;
  logic       chunk_event;

  always_ff @(posedge clk_core) begin
    if (rst_core || frame_valid)
      failed_codewords <= 2'd0;
    else if (rs_codeword_failed)
      failed_codewords <= failed_codewords + 2'd1;
    recentre_seen <= recentre;
    if (rst_core) chunk_event <= 1'b0;
    else          chunk_event <= chunk_closed;
  end

  always_comb begin
    events = '0;
    events[monitors_pkg::EVENT_FRAME]          = rs_valid && rs_tag[1];
    events[monitors_pkg::EVENT_HEADER]         = rs_valid && rs_tag[1] && !rs_header_ok;
    events[monitors_pkg::EVENT_CORRECTED +: 3] = (rs_valid && rs_tag[1]) ? rs_corrected : 3'd0;
    events[monitors_pkg::EVENT_FAILED +: 2]    = (rs_valid && rs_tag[1]) ? failed_codewords : 2'd0;
    events[monitors_pkg::EVENT_CHARACTER]      = char_valid && char_error;
    events[monitors_pkg::EVENT_LOST]           = lock_lost;
    events[monitors_pkg::EVENT_RELOCKED]       = locked_event;
    events[monitors_pkg::EVENT_RECENTRED]      = (recentre != recentre_seen) && delivering;
    events[monitors_pkg::EVENT_CHUNK]          = chunk_event;
    events[monitors_pkg::EVENT_BLOCK]          = block_closed;
    events[monitors_pkg::EVENT_OVERFLOW]       = overflow_valid;
  end

  // EVENTS
  // Two lock-lost records and one record of every other kind can wait. The
  // aligner does not deliver after a relock while the locked record of the
  // lock before still waits, so no third loss can come behind two losses and
  // a relock.
  localparam logic [7:0] EVENT_LOCK_LOST = 8'h01;
  localparam logic [7:0] EVENT_LOCKED = 8'h02;
  localparam logic [7:0] EVENT_OVERFLOW = 8'h05;

  logic              lost_pending;
  logic              lost_second;           // a second loss waits behind it
  logic              locked_first;          // the locked record is older than any waiting loss
  logic [31:0]       locked_count;
  logic [55:0]       locked_data;
  logic [31:0]       delivered_count;       // last delivered frame
  logic [31:0]       lost_count;            // named by the older loss
  logic [3:0]        overflow_pending;
  logic [15:0]       overflow_number [4];   // distributed RAM, read at the lowest pending slot
  logic              sc_pending;

  // PENDING FLAGS
  // The flags decide which record the arbiter is offered and when, so they
  // are triplicated like the arbiter itself. The data behind them is not.
  // The top bit is the OR of the others, kept as its own flag so that
  // record_valid leaves the slice one voter after the flip-flops.
  logic [9:0] pending_a, pending_b, pending_c, pending, pending_next;
  logic       any_pending;

  tmr_register #(.WIDTH(10)) pending_copy_a (.clk(clk_core), .reset(rst_core), .next(pending_next),
                                            .state_q(pending_a));
  tmr_register #(.WIDTH(10)) pending_copy_b (.clk(clk_core), .reset(rst_core), .next(pending_next),
                                            .state_q(pending_b));
  tmr_register #(.WIDTH(10)) pending_copy_c (.clk(clk_core), .reset(rst_core), .next(pending_next),
                                            .state_q(pending_c));

  (* keep_hierarchy *)
  vote3 #(.WIDTH(10)) pending_voter (.a(pending_a), .b(pending_b), .c(pending_c), .q(pending));

  assign {any_pending, lost_pending, lost_second, locked_pending, locked_first, overflow_pending, sc_pending}
         = pending;

  assign record_valid = any_pending;

`ifndef SYNTHESIS
  always @(posedge clk_core)
    if (any_pending != (lost_pending || locked_pending || overflow_pending != 4'd0 || sc_pending))
      $error("record flag differs from the pending flags");
`endif

  // RECORD SELECTION
  // Lock loss and relock go in the order they happened, then overflows from
  // the lowest slot, then slow control. The slow-control group and count are
  // read from the decoder, which holds them until the next group.
  logic        pick_lost;
  logic        pick_locked;
  logic        pick_overflow;
  logic        pick_sc;
  logic [1:0]  overflow_slot;
  logic [71:0] lost_low;
  logic [71:0] locked_low;
  logic [71:0] overflow_low;
  logic [71:0] sc_low;
  logic [55:0] locked_high;

  assign pick_locked   = locked_first;
  assign pick_lost     = lost_pending && !locked_first;
  assign pick_overflow = !lost_pending && !locked_pending && overflow_pending != 4'd0;
  assign pick_sc       = !lost_pending && !locked_pending && overflow_pending == 4'd0 && sc_pending;

  always_comb begin
    overflow_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--)
      if (overflow_pending[slot])
        overflow_slot = 2'(slot);
  end

  // Lane layout: byte 3 the event code, or zero for slow control, byte 4
  // the group count's low byte or the overflow slot, bytes 5 to 15 as sent
  // but for the group, which has a port of its own. The mux adds the type,
  // the lane and the rest of byte 4. Bytes 0 to 8 are laid out in place for
  // each kind and loaded from an AND-OR of the kinds.
  always_comb begin
    lost_low     = '0;
    locked_low   = '0;
    overflow_low = '0;
    sc_low       = '0;

    lost_low[31:24] = EVENT_LOCK_LOST;
    lost_low[71:40] = lost_count;

    locked_low[31:24] = EVENT_LOCKED;
    locked_low[71:40] = locked_count;

    overflow_low[55:24] = {overflow_number[overflow_slot], 6'd0, overflow_slot, EVENT_OVERFLOW};

    sc_low[47:32] = sc_count;

    for (int b = 0; b < 7; b++)
      locked_high[8*b +: 8] = locked_data[55 - 8*b -: 8];
  end

  // RECORD REGISTERS
  // The lanes' records are ORed at the mux, so the registers are cleared
  // whenever the mux is not reading them. Bytes 9 to 15 of a locked event
  // and the group of a slow-control record belong to one kind each, so
  // their registers take the source straight and are cleared for any other
  // kind, which costs no gate per bit. A group read's peek loads the group
  // register alone and leaves the pending flags as they are.
  logic clear;

  assign clear = !record_load && !record_hold;

  always_ff @(posedge clk_core) begin
    if (clear)
      record[71:0] <= '0;
    else if (record_load)
      record[71:0] <= ({72{pick_lost}} & lost_low) | ({72{pick_locked}} & locked_low)
                      | ({72{pick_overflow}} & overflow_low) | ({72{pick_sc}} & sc_low);

    if (clear || (record_load && !pick_locked))
      record[127:72] <= '0;
    else if (record_load)
      record[127:72] <= locked_high;

    if ((clear && !record_peek) || (record_load && !pick_sc))
      record_group <= '0;
    else if (record_load || record_peek)
      record_group <= sc_group;
  end

  // PENDING EVENTS
  // A group that arrives as the group before it is loaded replaces it in the
  // decoder, so it is the one loaded and nothing stays pending.
  logic       lost_next;
  logic       second_next;
  logic       locked_next;
  logic       first_next;
  logic [3:0] overflow_next;
  logic       sc_next;

  always_comb begin
    lost_next     = lost_pending;
    second_next   = lost_second;
    locked_next   = locked_pending;
    first_next    = locked_first;
    overflow_next = overflow_pending;
    sc_next       = sc_pending;

    if (record_load) begin
      if (pick_lost) begin
        lost_next   = lost_second;
        second_next = 1'b0;
        first_next  = locked_pending;
      end
      if (pick_locked) begin
        locked_next = 1'b0;
        first_next  = 1'b0;
      end
      if (pick_overflow)
        overflow_next = overflow_pending & (overflow_pending - 4'd1);
      if (pick_sc)
        sc_next = 1'b0;
    end

    if (lock_lost && lost_next)
      second_next = 1'b1;
    else if (lock_lost)
      lost_next = 1'b1;
    if (rs_valid && rs_tag[0]) begin
      locked_next = 1'b1;
      first_next  = !lost_next;
    end
    if (overflow_valid)
      overflow_next[overflow_elink[1:0]] = 1'b1;
    if (sc_valid && !(record_load && pick_sc))
      sc_next = 1'b1;
  end

  assign pending_next = {lost_next || locked_next || overflow_next != 4'd0 || sc_next,
                         lost_next, second_next, locked_next, first_next, overflow_next, sc_next};

  // DATA OF PENDING EVENTS
  // The older loss keeps its count in lost_count. A second loss keeps its
  // own in delivered_count, since nothing is delivered again until the
  // relock between the two has left. The first frame's result comes before
  // the next frame is delivered, so delivered_count still names that frame.
  always_ff @(posedge clk_core) begin
    if (frame_deliver)
      delivered_count <= frame_count;
    if (!lost_pending || (record_load && pick_lost))
      lost_count <= delivered_count;
    if (rs_valid && rs_tag[0]) begin
      locked_count <= delivered_count;
      locked_data  <= rs_data[83:28];
    end
    if (overflow_valid)
      overflow_number[overflow_elink[1:0]] <= overflow_sequence;
  end

endmodule
