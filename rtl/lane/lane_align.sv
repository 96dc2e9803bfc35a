// Frame aligner of one lane: word cadence, frame offset, delay tap and delivery tags.
module lane_align
  import lane_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // FIFO READ SIDE
  output logic                        rd_en,
  input  logic [19:0]                 rd_word,
  input  logic [4:0]                  rd_level,
  input  logic                        rd_error,
  output logic                        restart,

  // FRAMES
  output logic                        frame_valid,
  output logic [119:0]                frame,
  output logic                        frame_deliver,
  output logic                        frame_first,
  output logic [31:0]                 frame_count,

  // RS FEEDBACK
  input  logic                        rs_valid,
  input  logic                        rs_header_ok,
  input  logic                        rs_uncorrectable,
  input  logic [2:0]                  rs_corrected,
  input  logic                        rs_fix,         // a corrected symbol, one a cycle
  input  logic [5:0]                  rs_fix_word,    // its word in the frame, one-hot
  input  logic [4:0]                  rs_fix_symbol,  // its place in the word, one-hot
  input  logic [3:0]                  rs_fix_value,   // the bits flipped, the first sent at 3

  // DELAYF
  output logic                        delay_loadn,
  output logic                        delay_move,
  output logic                        delay_direction,
  output logic                        recentre,       // toggle to the capture side
  output logic                        recentre_up,
  output logic                        slip,           // the toggle slips the capture's words, no load

  // CONFIGURATION AND STATUS
  input  logic                        lane_disable,
  input  logic                        realign,
  output logic                        locked,
  output logic                        delivering,
  output logic [6:0]                  tap,
  output logic [6:0]                  offset,
  output logic [7:0]                  relock_count,
  output logic                        lock_lost,
  output logic                        locked_event,
  input  logic                        locked_waiting, // the slice still holds the last locked record

  // ALIGNMENT ENGINE
  output logic [ENGINE_UP_BITS-1:0]   engine_up,
  input  logic [ENGINE_DOWN_BITS-1:0] engine_down
);

  localparam int COPY_BITS = 2 + FEED_BITS + LANE_BITS;

  // Mode START with the tap load pending, and the input registers cleared.
  localparam logic [COPY_BITS-1:0] COPY_RESET = {2'b00, {FEED_BITS{1'b0}}, 1'b0,
                                                 1'b0, 1'b0, 4'd0, 1'b0, 1'b1, 2'b00, 4'd0, 7'd1, TAP_START,
                                                 1'b1, 5'd0, 3'd0, 5'd0, MODE_START};

  logic [COPY_BITS-1:0] state_a, state_b, state_c;
  logic [COPY_BITS-1:0] voted;
  logic [COPY_BITS-1:0] next;
  lane_state_t          s;
  lane_state_t          n;
  lane_feed_t           feed;
  lane_feed_t           feed_next;
  logic                 flight;       // a delivered frame is inside the RS decoder
  logic                 flight_next;
  logic                 loss_due;     // loss waits for that frame
  logic                 loss_due_next;

  // CONTROL COPIES
  tmr_register #(.WIDTH(COPY_BITS), .RESET(COPY_RESET)) copy_a (.clk, .reset, .next, .state_q(state_a));
  tmr_register #(.WIDTH(COPY_BITS), .RESET(COPY_RESET)) copy_b (.clk, .reset, .next, .state_q(state_b));
  tmr_register #(.WIDTH(COPY_BITS), .RESET(COPY_RESET)) copy_c (.clk, .reset, .next, .state_q(state_c));

  vote3 #(.WIDTH(COPY_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(voted));

  assign {flight, loss_due, feed, s} = voted;
  assign next = {flight_next, loss_due_next, feed_next, n};

  // EDGE VOTES
  // The bits that RS corrected show which data edge the sampling point is
  // near. A corrected bit that was sampled as its predecessor, while its
  // successor is equal to it, was taken before its leading edge had passed,
  // and the reverse near the trailing edge. A corrected bit equal to both its
  // neighbours cannot come from the sampling point, so it marks random errors
  // on the link. Each bit is classed only by the neighbour it equals, so a
  // steady bit counts on both sides, and a frame with both kinds is noise.
  //
  // Every symbol that the decoder corrects votes, parity included. The
  // decoder names one a cycle by its word and place in the frame, with the
  // bits it flips, and the symbol is looked up in a copy of the words read for
  // the frame. The copy holds two frames, so that the frame being decoded
  // survives the reads of the next one. A neighbour in another word is not
  // looked up, so the first and the last bit of a word are not classed.
  // Classed by one neighbour only, a steady error there would pass for a
  // vote.
  //
  // Every neighbour is taken as corrected. A drifting edge sampled late or
  // early twice in a row gives two wrong bits on either side of a symbol
  // boundary, and each of them, held against the other as sampled, looks
  // like a steady error. Adjacent symbols lie in different codewords, and
  // the decoder names codeword 0 first. The outer bits of a codeword 0
  // symbol are therefore held with their comparison against the sampled
  // neighbour, and a codeword 1 symbol named beside one corrects that
  // comparison and takes the held symbol's correction for its own.
  logic [19:0] words [16];      // by frame parity and read cycle
  logic [3:0]  write_slot;
  logic [2:0]  slot;
  logic        fix_due;
  logic [2:0]  fix_slot;
  logic [4:0]  fix_symbol;
  logic [3:0]  fix_value;
  logic [19:0] fix_word;
  logic        fix_second;      // a codeword 1 symbol
  logic [5:0]  line;            // corrected symbol and the bit either side, first sent at 5
  logic [3:0]  classed;         // corrected bits with both neighbours known
  logic [3:0]  leading_bits;
  logic [3:0]  trailing_bits;
  logic        leading_fix;
  logic        trailing_fix;
  logic [1:0]  seen;            // leading and trailing of the symbols so far
  logic [1:0][2:0] held_slot;   // codeword 0 symbols of the frame
  logic [1:0][4:0] held_symbol; // one-hot, zero while empty
  logic [1:0]  held_first;      // first bit corrected and classed
  logic [1:0]  held_before;     // and equal to the bit before it
  logic [1:0]  held_last;       // last bit corrected and classed
  logic [1:0]  held_after;      // and equal to the bit after it
  logic [1:0]  held_ahead;      // the held symbol is just before the named one
  logic [1:0]  held_behind;     // or just after it
  logic        leading_held;
  logic        trailing_held;

  // The six read cycles of a frame period differ in cycle bits 3, 2 and 0.
  function automatic logic [2:0] word_slot(input int word);
    int cycle;
    cycle = 1 + 3 * word;
    return 3'((cycle >> 1 & 6) | (cycle & 1));
  endfunction

  always_comb begin
    slot = '0;
    for (int w = 0; w < 6; w++)
      if (rs_fix_word[w]) slot |= word_slot(w);
  end

  always_ff @(posedge clk) begin
    fix_due    <= rs_fix && rs_fix_symbol != '0;
    fix_slot   <= slot;
    fix_symbol <= rs_fix_symbol;
    fix_value  <= rs_fix_value;
    fix_second <= !(|(rs_fix_word & 6'b101010) ^ |(rs_fix_symbol & 5'b01010));
  end

  // The words of a frame are read while frame_count holds the number of the
  // frame before, and looked up after it has counted the frame.
  assign write_slot = {!frame_count[0], s.cycle[3:2], s.cycle[0]};
  assign fix_word   = words[{frame_count[0], fix_slot}];

  for (genvar h = 0; h < 2; h++) begin : neighbours
    assign held_ahead[h]  = held_slot[h] == fix_slot && |(held_symbol[h] & (fix_symbol >> 1));
    assign held_behind[h] = held_slot[h] == fix_slot && |(held_symbol[h] & (fix_symbol << 1));
  end

  always_comb begin
    line = ({6{fix_symbol[0]}} & {1'b0, fix_word[19:15]}) | ({6{fix_symbol[1]}} & fix_word[16:11])
         | ({6{fix_symbol[2]}} & fix_word[12:7]) | ({6{fix_symbol[3]}} & fix_word[8:3])
         | ({6{fix_symbol[4]}} & {fix_word[4:0], 1'b0});
    line[4:1] = line[4:1] ^ fix_value;
    line[5]   = line[5] ^ |(held_ahead & held_last);
    line[0]   = line[0] ^ |(held_behind & held_first);

    // The header ends in 1. Its sampled value would fail the same way when
    // the edge before the first symbol is sampled early.
    if (fix_symbol[1] && fix_slot == word_slot(0)) line[5] = 1'b1;
  end

  assign classed       = fix_value & {!fix_symbol[0], 2'b11, !fix_symbol[4]};
  assign leading_bits  = classed & ~(line[4:1] ^ line[3:0]);
  assign trailing_bits = classed & ~(line[4:1] ^ line[5:2]);
  assign leading_fix   = |leading_bits[3:1] || (fix_second && leading_bits[0]);
  assign trailing_fix  = |trailing_bits[2:0] || (fix_second && trailing_bits[3]);
  assign leading_held  = |(held_last & held_after);
  assign trailing_held = |(held_first & held_before);

  always_ff @(posedge clk) begin
    if (frame_valid)  seen <= '0;
    else if (fix_due) seen <= seen | {leading_fix, trailing_fix};
  end

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      held_symbol <= '0;
      held_first  <= '0;
      held_last   <= '0;
    end else if (fix_due && !fix_second) begin
      for (int h = 0; h < 2; h++)
        if (h == int'(held_symbol[0] != '0)) begin
          held_slot[h]   <= fix_slot;
          held_symbol[h] <= fix_symbol;
          held_first[h]  <= classed[3];
          held_before[h] <= line[4] == line[5];
          held_last[h]   <= classed[0];
          held_after[h]  <= line[1] == line[0];
        end
    end else if (fix_due) begin
      held_after  <= held_after ^ (held_ahead & {2{fix_value[3]}});
      held_before <= held_before ^ (held_behind & {2{fix_value[0]}});
    end
  end

`ifndef SYNTHESIS
  logic named_second;

  always @(posedge clk) begin
    if (frame_valid)  named_second <= 1'b0;
    else if (fix_due) named_second <= named_second || fix_second;
    if (fix_due && !fix_second && (named_second || held_symbol[1] != '0))
      $error("codeword 0 symbol named after codeword 1 or a third time");
  end
`endif

  // INPUT REGISTERS
  // The RS feedback, the engine bus and the slice's locked flag are
  // registered inside the copies, so an upset there is outvoted like one in
  // the state. judge counts down from VOTE_STEPS + 1 after the result, the
  // votes are registered when it is 2, and it is 1 in the cycle after. A
  // symbol named as late as three cycles after the result is still counted.
  //
  // The flags of a delivered frame are held for the engine until the next
  // frame's flags, and pending is set with them. A take in the first cycle
  // of pending is ignored, because it answers a visit that saw pending
  // clear, and the engine only decides on the pending it registered.
  logic take;

  assign take = feed.serve && feed.judge != 3'd1;

  always_comb begin
    feed_next.half       = rd_level >= FIFO_HALF;
    feed_next.fed        = !rs_valid ? FED_NONE : !rs_header_ok ? FED_HEADER : rs_uncorrectable ? FED_CODE : FED_GOOD;
    feed_next.usable     = rs_valid ? !rs_uncorrectable : feed.usable;
    feed_next.corrected  = rs_valid ? !rs_uncorrectable && rs_corrected != 3'd0 : feed.corrected;
    feed_next.judge      = (rs_valid && delivering) ? VOTE_STEPS + 3'd1 : (feed.judge != 3'd0) ? feed.judge - 3'd1 : 3'd0;
    feed_next.leading    = feed.judge == 3'd2 ? feed.usable && (seen[1] || leading_held) : feed.leading;
    feed_next.trailing   = feed.judge == 3'd2 ? feed.usable && (seen[0] || trailing_held) : feed.trailing;
    feed_next.repaired   = feed.judge == 3'd2 ? feed.corrected : feed.repaired;
    feed_next.period     = feed.judge == 3'd2 ? frame_count[7:0] == 8'd0 : feed.period;
    feed_next.pending    = delivering && (feed.judge == 3'd2 || (feed.pending && !take));
    feed_next.serve      = engine_down[DOWN_SERVE];
    feed_next.relock     = engine_down[DOWN_RELOCK];
    feed_next.toward     = engine_down[DOWN_TOWARD];
    feed_next.below      = engine_down[DOWN_BELOW];
    feed_next.waiting    = locked_waiting;
  end

  // CADENCE
  // One word is read every third cycle, and it enters the assembly register
  // in the cycle of its read. A frame period that moves the offset by a word
  // is stretched to 21 cycles and reads seven words.
  logic framing;

  assign framing  = s.mode != MODE_OFF && s.mode != MODE_START;
  assign rd_en    = framing && (s.cycle == 5'd1 || s.cycle == 5'd4 || s.cycle == 5'd7 || s.cycle == 5'd10
                             || s.cycle == 5'd13 || s.cycle == 5'd16 || s.cycle == 5'd19);
  assign restart  = s.mode == MODE_START && s.cycle == 5'd0;

  // NEXT STATE
  logic header_seen;      // header check of the presented frame
  logic header_good;
  logic counting;
  logic tick;
  logic served;
  logic want_move;
  logic want_down;
  logic move_slot;
  logic advance;
  logic advance_late;
  logic drop;             // direction of the slips of this pass
  logic wrap;
  logic stepping;
  logic leaving;          // a delivering lane stops delivering at this edge
  logic [6:0] count_step;

  assign header_good = header_seen;

  // The frame is presented in cycle 1 and its header is checked in cycle 2,
  // from a register, since the assembly register moves on in cycle 2.
  // Registered RS feedback arrives in cycles 3 to 19, so the two never meet.
  assign counting   = s.run < RUN_IGNORE;
  assign tick       = framing && s.cycle == 5'd2;
  assign served     = feed.serve && s.mode == MODE_QUEUE;

  // MOVE has at least three low cycles between pulses, and DIRECTION
  // settles while MOVE is low. The lane moves its own tap in the half-bit
  // retry and in tracking steps, and towards the engine's goal while it is
  // served. The engine compares the goal with the tap it reads back, and the
  // answer to a move arrives before the next move slot.
  assign stepping  = s.mode == MODE_RETRY || delivering;
  assign want_move = stepping ? s.count != 7'd0 : served && feed.toward;
  assign want_down = stepping ? s.direction : feed.below;
  assign move_slot = s.cycle == 5'd0 || s.cycle == 5'd4 || s.cycle == 5'd8 || s.cycle == 5'd12;
  assign wrap      = s.count == OFFSETS - 7'd1;
  assign drop      = (s.count == 7'd0) ? feed.half : s.upward;
  assign count_step = s.count + {{6{stepping}}, 1'b1};   // down while stepping, up in the search
  assign leaving    = rd_error || realign || lane_disable || (feed.fed == FED_HEADER && s.run == LOSS_RUN - 4'd1);

  always_comb begin
    n            = s;
    n.lost       = 1'b0;
    advance      = 1'b0;
    advance_late = 1'b0;

    // frame cadence
    if (framing) begin
      n.cycle = s.cycle + 5'd1;
      if (s.cycle == 5'd17 && !s.stretch) n.cycle = 5'd0;
      if (s.cycle == 5'd17)               n.stretch = 1'b0;
      if (s.cycle == 5'd20)               n.cycle = 5'd0;
    end
    if (s.mode == MODE_FIRST && s.cycle == 5'd1) n.mode = MODE_TRACK;

    // delay line, one tap per pulse
    if (s.move) begin
      n.move = 1'b0;
      n.tap  = s.tap + {{6{s.direction}}, 1'b1};
      if (stepping) n.count = count_step;
    end else if (want_move) begin
      if (s.direction != want_down) n.direction = want_down;
      else if (move_slot)           n.move = 1'b1;
    end

    // search, presented frame
    if (tick && s.mode == MODE_SEARCH && counting && !header_good) advance = 1'b1;

    // RS feedback
    if (feed.fed != FED_NONE) begin
      case (s.mode)
        MODE_SEARCH, MODE_RELOCK: begin
          if (!counting) begin
            n.run = s.run + 4'd1;
          end else if (feed.fed != FED_GOOD) begin
            if (s.mode == MODE_SEARCH) begin
              advance      = 1'b1;
              advance_late = 1'b1;
            end else begin
              n.mode  = MODE_SEARCH;
              n.count = 7'd0;
              n.slot  = 3'd0;
              n.run   = 4'd14;
            end
          end else if (s.run == LOCK_RUN - 4'd1) begin
            // A relock holds on its last run value while the slice still
            // holds the locked record of the lock before, because the slice
            // has room for only one locked record.
            if (s.mode == MODE_SEARCH || !feed.waiting) begin
              n.mode  = (s.mode == MODE_SEARCH) ? MODE_QUEUE : MODE_FIRST;
              n.run   = 4'd0;
              n.count = 7'd0;
            end
          end else begin
            n.run = s.run + 4'd1;
          end
        end

        MODE_FIRST, MODE_TRACK: begin
          n.run = (feed.fed == FED_HEADER) ? s.run + 4'd1 : 4'd0;

          // A re-centre toggled as late as this cycle splices words that
          // are still to be read, so the search waits as after a late slip.
          if (feed.fed == FED_HEADER && s.run == LOSS_RUN - 4'd1) begin
            n.mode  = MODE_SEARCH;
            n.count = 7'd0;
            n.slot  = 3'd0;
            n.run   = SLIP_RUN + 4'd1;
          end
        end

        default: ;
      endcase
    end

    // Next offset. Every step stretches the frame period, which moves the
    // next frame a word later, and every sixth step also slips the capture's
    // words by one sample. A pass drops samples when it starts with the FIFO
    // half full and repeats them otherwise, to keep the level near half. A
    // slip reaches the frames only behind the words in the FIFO, so more
    // frames are left out after it. Every pass starts at slot 0, because 20
    // slips move the capture's boundary by a whole word and a pass from
    // another slot would miss an offset.
    if (advance) begin
      n.stretch = 1'b1;
      n.upward  = drop;
      if (s.slot == 3'd5) begin
        n.slot    = 3'd0;
        n.loading = LOAD_WAIT;
        if (drop && s.shift == 5'd19)      n.shift = 5'd0;
        else if (!drop && s.shift == 5'd0) n.shift = 5'd19;
        else                               n.shift = s.shift + {{4{!drop}}, 1'b1};
        n.run     = advance_late ? SLIP_RUN + 4'd1 : SLIP_RUN;
      end else begin
        n.slot = s.slot + 3'd1;
        n.run  = advance_late ? 4'd14 : 4'd15;
      end
      n.count = count_step;
      if (wrap) begin
        n.mode      = MODE_RETRY;
        n.count     = HALF_BIT_TAPS;
        n.direction = s.tap >= TAP_START;
      end
    end

    if (s.mode == MODE_RETRY && s.count == 7'd0 && !s.move) begin
      n.mode = MODE_SEARCH;
      n.run  = SETTLE_RUN;
    end

    // engine command
    if (feed.relock && s.mode == MODE_QUEUE) begin
      n.mode = MODE_RELOCK;
      n.run  = SETTLE_RUN;
    end

    // Re-centre. The capture side loads DEL_VALUE, about a bit period from
    // either end of the range, and drops or repeats the sample at the next
    // word start. The toggle follows the direction by a cycle so that both
    // are steady when the capture side samples them, and the tap is counted
    // as loaded once the capture side has surely done it.
    if (s.loading != 4'd0) begin
      n.loading = s.loading - 4'd1;
      if (s.loading == LOAD_WAIT) n.request = !s.request;
      if (s.loading == 4'd1 && !s.slip) n.tap = TAP_START;
    end

    // A slip is only asked for while searching, and the flag changes only
    // between requests, so the capture sees it steady at every toggle.
    if (s.loading == 4'd0) n.slip = !locked;

    // FIFO restart and delay line load
    if (s.mode == MODE_START) begin
      if (s.cycle != 5'd31) n.cycle = s.cycle + 5'd1;
      n.slot  = 3'd0;
      n.loadn = !(s.count[0] && s.cycle < 5'd4);
      if (s.count[0]) n.tap = TAP_START;
      // restart again while the FIFO still reports an error, for example
      // while the capture side is coming out of reset
      if (s.cycle >= 5'd8 && rd_error) n.cycle = 5'd0;
      if (s.cycle >= 5'd8 && feed.half && !rd_error && !s.move) begin
        n.mode  = MODE_SEARCH;
        n.cycle = 5'd0;
        n.run   = 4'd14;
        n.count = 7'd0;
      end
    end

    // LOSS, DISABLE AND REALIGN
    // Every restart loads the tap, since a capture reset may have lost a
    // re-centre request.
    if ((framing && rd_error) || realign || (s.mode == MODE_OFF && !lane_disable)) begin
      n.mode    = MODE_START;
      n.cycle   = 5'd0;
      n.stretch = 1'b0;
      n.run   = 4'd0;
      n.count = 7'd1;
      n.loadn = 1'b1;
    end
    if (lane_disable) begin
      n.mode    = MODE_OFF;
      n.cycle   = 5'd0;
      n.stretch = 1'b0;
      n.loadn = 1'b1;
    end

    // Tracking command from the engine. A loss in the same cycle wins, and
    // the engine clears the lane's entry at its next visit.
    if (delivering && !leaving) begin
      if (feed.toward) begin
        n.direction = feed.below;
        n.count     = TRACK_STEP;
      end
      if (feed.relock) begin
        n.upward  = !feed.below;
        n.loading = LOAD_WAIT;
      end
    end

    // The decoder restarts its elinks on the lost pulse, and the pulse does
    // not pass through the RS decoder. A loss while a delivered frame is
    // still in there is therefore pulsed one cycle after that frame's
    // result, so the frame is decoded whole before the restart. A lane that
    // leaves MODE_FIRST before its first frame has delivered nothing since
    // the relock and is not lost.
    flight_next   = frame_deliver || (flight && feed.fed == FED_NONE);
    loss_due_next = 1'b0;
    if (loss_due || ((s.mode == MODE_TRACK || frame_deliver) && n.mode != MODE_TRACK)) begin
      if (flight_next) loss_due_next = 1'b1;
      else             n.lost        = 1'b1;
    end
  end

  // DATA PATH
  // The frame is complete in the cycles 17 (20 when stretched), 0 and 1, and
  // it is presented from the assembly register itself. The register is reset
  // so that the first frames after a reset carry no unknown bits into the
  // header check.
  logic [119:0] assembly;

  always_ff @(posedge clk) begin
    if (reset)      assembly <= '0;
    else if (rd_en) assembly <= {assembly[99:0], rd_word};
  end

  always_ff @(posedge clk) begin
    if (rd_en) words[write_slot] <= rd_word;
  end

  always_ff @(posedge clk) begin
    if (frame_valid) header_seen <= assembly[119:116] == 4'b0101;
  end

  assign frame = assembly;

  // STATISTICS
  // Frame and relock counts are plain registers, since a flip there is no
  // worse than a link error.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_count  <= 32'd0;
      relock_count <= 8'd0;
    end else begin
      if (framing && s.cycle == 5'd0) frame_count <= frame_count + 32'd1;
      if (s.lost && relock_count != 8'hFF) relock_count <= relock_count + 8'd1;
    end
  end

  // OUTPUTS
  // The offset is 20 slot + shift bits. Its upper five bits are formed as
  // 5 slot + shift / 4 with 5 slot from a table, which maps to fewer cells
  // than the two adders.
  logic [4:0] slot_nibbles;

  always_comb
    case (s.slot)
      3'd0:    slot_nibbles = 5'd0;
      3'd1:    slot_nibbles = 5'd5;
      3'd2:    slot_nibbles = 5'd10;
      3'd3:    slot_nibbles = 5'd15;
      3'd4:    slot_nibbles = 5'd20;
      3'd5:    slot_nibbles = 5'd25;
      3'd6:    slot_nibbles = 5'd30;
      default: slot_nibbles = 5'd3;    // 35 modulo 32
    endcase

  assign delivering      = s.mode == MODE_FIRST || s.mode == MODE_TRACK;
  assign frame_valid     = framing && s.cycle == 5'd1;
  assign frame_deliver   = frame_valid && delivering;
  assign frame_first     = frame_valid && s.mode == MODE_FIRST;
  assign delay_loadn     = s.loadn;
  assign delay_move      = s.move;
  assign delay_direction = s.direction;
  assign recentre        = s.request;
  assign recentre_up     = s.upward;
  assign slip            = s.slip;
  assign locked          = s.mode == MODE_QUEUE || s.mode == MODE_RELOCK || delivering;
  assign tap             = s.tap;
  assign offset          = {slot_nibbles + {2'd0, s.shift[4:2]}, s.shift[1:0]};
  assign lock_lost       = s.lost;
  assign locked_event    = frame_first;

  // ENGINE BUS
  always_comb begin
    engine_up                           = '0;
    engine_up[UP_QUEUE]                 = s.mode == MODE_QUEUE;
    engine_up[UP_RESULT]                = rs_valid && s.mode == MODE_QUEUE;
    engine_up[UP_HEADER_OK]             = rs_header_ok;
    engine_up[UP_UNCORRECTABLE]         = rs_uncorrectable;
    engine_up[UP_CORRECTED +: 3]        = rs_corrected;
    engine_up[UP_TAP +: 7]              = s.tap;
    engine_up[UP_DELIVERING]            = delivering;
    engine_up[UP_PENDING]               = feed.pending;
    engine_up[UP_LEADING]               = feed.leading;
    engine_up[UP_TRAILING]              = feed.trailing;
    engine_up[UP_REPAIRED]              = feed.repaired;
    engine_up[UP_PERIOD]                = feed.period;
    engine_up[UP_IDLE]                  = s.count == 7'd0 && !s.move && s.loading == 4'd0;
    engine_up[UP_LOW]                   = s.tap < TAP_GUARD + TRACK_STEP;
    engine_up[UP_HIGH]                  = s.tap > 7'd127 - TAP_GUARD - TRACK_STEP;
  end

endmodule
