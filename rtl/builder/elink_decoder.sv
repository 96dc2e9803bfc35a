// Sequencing, descrambling and step outputs of one lane's elinks, decoded in its pair's elink_datapath.
module elink_decoder
  import builder_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // FRAMES
  input  logic        in_valid,
  input  logic [83:0] in_data,         // corrected, still scrambled
  input  logic        in_deliver,
  input  logic        in_first,
  input  logic        in_uncorrectable,
  input  logic        lane_lost,
  input  logic [1:0]  mode,
  input  logic        pair_lane,       // lane 2k + 1 of its pair

  // STEPS TO THE BLOCK BUILDER
  output logic        step_valid,
  output logic [1:0]  char_slot,
  output logic        frame_tick,
  output logic        slot_restart,
  output logic        lane_realigned,
  output logic        slot_realigned,
  output logic        char_valid,
  output logic [7:0]  char_byte,
  output logic        char_k,
  output logic        char_error,
  output logic        char_rs_bad,

  // SLOW CONTROL
  input  logic        sc_enable,
  output logic        sc_valid,
  output logic [63:0] sc_group,
  output logic [15:0] sc_count,

  // PAIR DATAPATH
  output logic        dp_load,
  output logic [18:0] dp_bits,
  output logic [1:0]  dp_load_slot,
  output logic        dp_load_stale,
  output logic        dp_search,
  output logic        dp_decode,
  output logic [1:0]  dp_slot,
  output logic        dp_stale,
  output logic        dp_decoded,
  output logic        dp_searched,
  input  logic        dp_turn,
  input  logic        dp_aligned,
  input  logic        dp_comma,
  input  logic        dp_loss,
  input  logic [9:0]  dp_character
);

  logic [DECODER_BITS:0] state_a, state_b, state_c, voted;   // search enable above the state
  decoder_state_t        s;
  logic                  search_ahead;

  logic             frame_arrived;    // in_valid, registered
  logic             frame_valid;      // start of the frame on the lane's parity
  logic             own_turn;         // cycle of the lane's parity
  logic             holding;          // a delivered frame waits for the next cycle
  logic             deliver;
  logic             first;
  logic             uncorrectable;
  logic [59:0]      frame_data;       // elink bits 59:0, still scrambled
  logic [22:0]      tail;             // the 23 scrambled bits before the next character
  logic [3:0]       nibble;           // slow-control bits, descrambled

  logic [3:0][8:0]  history;          // last nine bits of the last four steps that opened no slot
  logic [8:0]       previous;         // last nine bits of the lane's last step
  logic             frame_rs_bad;

  logic             search_cycle;
  logic             decode_cycle;
  logic [1:0]       result_slot;

  // FRAME HOLD
  // Characters 0 and 1 are read from in_data, which the RS decoder holds
  // until at least five cycles after in_valid, so only bits 59:0 are kept
  // here. The slow-control bits are descrambled on arrival, while the frame
  // before is still held.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_arrived <= 1'b0;
      frame_data    <= '0;
    end else begin
      frame_arrived <= in_valid;
      if (in_valid)
        frame_data <= in_data[59:0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      deliver       <= in_deliver;
      first         <= in_first;
      uncorrectable <= in_uncorrectable;
      for (int b = 0; b < 4; b++)
        nibble[b] <= in_data[80 + b] ^ frame_data[14 + b] ^ frame_data[19 + b];
    end
  end

  // CONTROL COPIES
  decoder_state_t        n;
  logic                  search_next;
  logic [DECODER_BITS:0] next;

  localparam logic [DECODER_BITS:0] START = {1'b0, decoder_reset()};

  assign next = {search_next, n};

  tmr_register #(.WIDTH(DECODER_BITS + 1), .RESET(START)) copy_a (.clk, .reset, .next,
                                                                  .state_q(state_a));
  tmr_register #(.WIDTH(DECODER_BITS + 1), .RESET(START)) copy_b (.clk, .reset, .next,
                                                                  .state_q(state_b));
  tmr_register #(.WIDTH(DECODER_BITS + 1), .RESET(START)) copy_c (.clk, .reset, .next,
                                                                  .state_q(state_c));

  vote3 #(.WIDTH(DECODER_BITS + 1)) voter (.a(state_a), .b(state_b), .c(state_c), .q(voted));

  assign s            = decoder_state_t'(voted[DECODER_BITS-1:0]);
  assign search_ahead = voted[DECODER_BITS];

  // PAIR PARITY
  // A lane starts its frames only in cycles of its own parity. A frame that
  // arrives in the other parity is held for one cycle, with everything that
  // in_valid loads already in place, so only the start moves.
  assign own_turn    = dp_turn == pair_lane;
  assign frame_valid = s.held || (frame_arrived && own_turn);
  assign holding     = frame_arrived && !own_turn && deliver;

  // STEP TIMING
  // Step g loads its bit window in cycle 1 + 2g, searches it in 2 + 2g,
  // decodes in 3 + 2g and applies the result in 4 + 2g, so results land in
  // even cycles and decodes in odd ones. The decode slot also serves as the
  // result slot. In cycle 0 it names the slot of step 6 for step 7, which is
  // the same slot in every mode. Both slots are state, set a cycle ahead,
  // because they address the pair's memories on the path that returns
  // through dp_aligned into the next state. The search enable is set a cycle
  // ahead as well, and a frame that arrives still stops the search. Loads and
  // decodes fall in the other parity, where no frame can start.
  logic       load_cycle;
  logic [2:0] load_character;
  logic [1:0] load_slot;
  logic [1:0] step_decode_slot;

  assign load_cycle       = s.frame && s.cycle[0] && !s.cycle[4];
  assign search_cycle     = search_ahead && !frame_arrived;
  assign decode_cycle     = s.frame && s.cycle[0] && s.cycle[4:1] != 4'd0;
  assign load_character   = 3'(s.cycle >> 1);
  assign load_slot        = s.load_slot;
  assign step_decode_slot = s.decode_slot;
  assign result_slot      = step_decode_slot;

  // Icarus cannot index a struct member with a variable.
  logic [3:0] stale, next_stale;
  logic       decode_unaligned;

  assign stale            = s.stale;
  assign decode_unaligned = decode_cycle && !dp_aligned;

  // NEXT STATE
  // A frame time starts with every delivered frame, and every 18 cycles
  // without one. Frames in the search can come 21 cycles apart and must not
  // restart it, or the slots would age by a partial frame time each. The
  // cycle that holds a delivered frame starts nothing and issues no tick, as
  // the start it stands for would not.
  //
  // A frame time that begins with a held frame runs one cycle behind, and so
  // does a frame time without a frame that follows it. The first frame time
  // without a frame ends after 17 cycles (catch_up), where it has no steps
  // left, so the frame times after it keep the timing they would have had
  // without the hold. A loss in a start that runs behind (the aligner's loss
  // after a delivered frame lands in a held start) is taken one cycle later,
  // so that it reaches the same frame time as without the hold.
  logic start;
  logic catch_up;
  logic start_behind;
  logic loss;

  assign catch_up     = s.late && !s.frame && s.cycle == FRAME_CYCLES - 5'd1 && !holding;
  assign start        = (frame_valid && deliver) || (s.cycle == 5'd0 && !holding) || catch_up;
  assign start_behind = (s.held && deliver) || (s.late && s.cycle == 5'd0 && !holding);
  assign loss         = (lane_lost && !start_behind) || s.lost_late;

  // FRAME TICKS
  // Ticks age the slots in turn, and due names the next slot to age. A
  // frame that cuts a free-running frame time between its ticks (the first
  // after a lock) leaves due on the first slot that has not aged, and the
  // new frame time's ticks of the slots before it only restart them. Every
  // slot then ages once for the two frame times.
  logic       tick;
  logic [1:0] tick_slot;

  assign tick      = !start && !holding
                     && (s.cycle == 5'd2 || s.cycle == 5'd3 || s.cycle == 5'd5 || s.cycle == 5'd7);
  assign tick_slot = (s.cycle == 5'd2) ? 2'd0 : 2'(s.cycle >> 1);

  logic [4:0] advance;

  // The increment is written as logic, because a carry chain for it costs
  // more cells than the LUTs that absorb it.
  logic [4:0] increment;

  assign increment    = s.cycle ^ {&s.cycle[3:0], &s.cycle[2:0], &s.cycle[1:0], s.cycle[0], 1'b1};
  assign advance      = (s.cycle == FRAME_CYCLES - 5'd1) ? 5'd0 : increment;

  always_comb begin
    n = s;
    n.lost      = s.lost || loss;
    n.lost_late = lane_lost && start_behind;
    n.held      = frame_arrived && !own_turn;
    n.decoded   = decode_cycle && dp_aligned;
    n.searched  = decode_unaligned;
    n.realigned = decode_unaligned && dp_comma;
    n.cycle     = advance;
    n.due       = s.due + 2'(tick && tick_slot == s.due);

    // Cycle 1 of a frame time loads slot 0 in every mode and decodes nothing,
    // so only the load slot follows a start.
    n.load_slot   = start ? 2'd0 : step_slot(s.mode, 3'(advance >> 1));
    n.decode_slot = step_slot(s.mode, decode_step(advance));

    // frame time
    if (start) begin
      n.cycle   = 5'd1;
      n.frame   = frame_valid && deliver;
      n.first   = frame_valid && deliver && first;
      n.late    = start_behind;
      n.restart = n.lost || n.first || mode != s.mode;
      n.lost    = 1'b0;
      n.mode    = mode;
    end

    // A decode never falls in a start cycle, so a restart and the clear of a
    // stale slot never meet. The clear stays with the decode, because the
    // result of step 7 shares its cycle with the next start. Every decode
    // clears, which for an aligned slot changes nothing and keeps the memory
    // read off this path.
    next_stale = stale;
    if (decode_cycle)
      next_stale[step_decode_slot] = 1'b0;
    if (start && n.restart)
      next_stale = 4'hF;
    n.stale = next_stale;

    search_next = n.frame && !n.cycle[0] && n.cycle[4:1] != 4'd0 && !n.held;
  end

  // CHARACTER SELECT
  // Register k takes character k in the cycle before the step loads it, and
  // is zero in every other cycle. The OR of the eight registers then gives
  // the step's bits with no multiplexer, because the load enable does the
  // selection.
  logic [7:0][9:0] character;
  logic [7:0]      take;
  logic [9:0]      scrambled;
  logic [9:0]      step_bits;

  always_comb begin
    take    = '0;
    take[0] = frame_valid;
    for (int k = 1; k < 8; k++)
      take[k] = s.frame && !frame_valid && s.cycle == 5'(2 * k);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      character[k] <= take[k] ? in_data[79 - 10 * k -: 10] : 10'd0;
    for (int k = 2; k < 8; k++)
      character[k] <= take[k] ? frame_data[79 - 10 * k -: 10] : 10'd0;
  end

  always_comb begin
    scrambled = '0;
    for (int k = 0; k < 8; k++)
      scrambled |= character[k];
  end

  // DESCRAMBLING
  // Bit j of the step is stream bit 70 - 10k + j of character k, and the tail
  // holds the 23 stream bits before the character, so taps 18 and 23 are tail
  // bits j + 8 and j + 13. Every frame, delivered or not, reloads the tail
  // with the last 19 bits of the frame before and its own slow-control bits.
  // Each load of a delivered frame then moves it on by one character.
  always_comb
    for (int j = 0; j < 10; j++)
      step_bits[j] = scrambled[j] ^ tail[j + 8] ^ tail[j + 13];

  always_ff @(posedge clk) begin
    if (in_valid)
      tail <= {frame_data[18:0], in_data[83:80]};
    else if (load_cycle)
      tail <= {tail[12:0], scrambled};
  end

  // BIT WINDOW
  // Nine earlier bits and the ten new bits of the step, first bit in bit 18.
  //
  // Slots are visited in order, so the history is a queue instead of one
  // register per slot. Every step that does not open its slot enters it, and
  // a slot's first step then finds its bits four entries back in modes 0, 1
  // and 3 (the odd steps, or steps 1 to 3 and 5 to 7) and in the step before
  // in mode 2. This needs every delivered frame time to reach its last load in
  // cycle 15. An early frame is never delivered and comes with a lock loss,
  // whose restart sets every search floor to 9 before the next delivered one.
  // The pair's window holds the other lane's bits between two loads of this
  // lane, so the last nine bits of the lane's own step are kept here.
  logic [8:0] earlier;

  logic opens;

  assign opens   = step_opens_slot(s.mode, load_character);
  assign earlier = (opens && s.mode != 2'd2) ? history[3] : previous;

  always_ff @(posedge clk) begin
    if (frame_valid)
      frame_rs_bad <= uncorrectable;
    if (load_cycle) begin
      previous <= step_bits[8:0];
      if (!opens)
        history <= {history[2:0], step_bits[8:0]};
    end
  end

  // PAIR DATAPATH
  // Window, search, cut, decode and the alignment memories are the pair's.
  assign dp_load       = load_cycle;
  assign dp_bits       = {earlier, step_bits};
  assign dp_load_slot  = load_slot;
  assign dp_load_stale = stale[load_slot];
  assign dp_search     = search_cycle;
  assign dp_decode     = decode_cycle;
  assign dp_slot       = step_decode_slot;
  assign dp_stale      = stale[step_decode_slot];
  assign dp_decoded    = s.decoded;
  assign dp_searched   = s.searched;

  // STEP OUTPUT
  // Frame-time steps are issued in cycles 2, 3, 5 and 7, between the
  // character results, so that two steps of one slot are always at least
  // two cycles apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid     <= 1'b0;
      frame_tick     <= 1'b0;
      slot_restart   <= 1'b0;
      lane_realigned <= 1'b0;
      slot_realigned <= 1'b0;
      char_valid     <= 1'b0;
    end else begin
      step_valid     <= 1'b0;
      frame_tick     <= 1'b0;
      slot_restart   <= 1'b0;
      lane_realigned <= 1'b0;
      slot_realigned <= 1'b0;
      char_valid     <= 1'b0;
      if (s.decoded || s.realigned) begin
        step_valid     <= 1'b1;
        char_slot      <= result_slot;
        char_valid     <= s.decoded;
        slot_realigned <= s.realigned;
        slot_restart   <= dp_loss;
      end else if (!start && !holding) begin
        case (s.cycle)
          5'd2, 5'd3, 5'd5, 5'd7: begin
            step_valid     <= 1'b1;
            char_slot      <= tick_slot;
            frame_tick     <= tick_slot == s.due;
            slot_restart   <= s.restart;
            lane_realigned <= s.first;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s.decoded) begin
      {char_byte, char_k, char_error} <= dp_character;
      char_rs_bad                     <= frame_rs_bad;
    end
  end

  // SLOW CONTROL
  slow_control packer (.clk, .reset, .frame(frame_valid && deliver), .first, .lane_lost(loss),
                       .nibble, .enable(sc_enable), .group_valid(sc_valid),
                       .group(sc_group), .group_count(sc_count));

endmodule
