// Comma alignment and time-shared 8b/10b decoding of the elinks of one lane.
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
  output logic [15:0] sc_count
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [8:0] COMMA_CHANGES  = 9'b010000111;   // bit changes along either comma

  logic [DECODER_BITS-1:0] state_a, state_b, state_c, voted;
  decoder_state_t          s;

  logic             frame_valid;
  logic             deliver;
  logic             first;
  logic             uncorrectable;
  logic [49:0]      frame_data;       // elink bits 49:0, still scrambled
  logic [22:0]      tail;             // the 23 scrambled bits before the next character
  logic [3:0]       nibble;           // slow-control bits, descrambled

  logic [3:0][8:0]  history;          // last nine bits of the last four closing steps, newest first
  logic             frame_rs_bad;
  logic [18:0]      window;

  logic             search_cycle;
  logic             decode_cycle;
  logic [1:0]       result_slot;

  logic [9:0]       comma_hit;
  logic             comma_found, comma_found_q;
  logic [3:0]       comma_phase, comma_phase_q;
  logic             comma_negative, comma_negative_q;
  logic [9:0]       code_q;
  logic [7:0]       char_byte_q;
  logic             char_k_q;
  logic             char_error_q;

  logic [7:0]       decoded_byte;
  logic             decoded_k;
  logic             rd_out;
  logic             code_error, code_error_q;
  logic             disparity_error;
  logic             rd_out_q;

  // FRAME HOLD
  // Characters 0 to 2 are read from in_data, which the RS decoder holds until
  // its next frame, at least five cycles after in_valid, so only bits 49:0
  // are kept here. The slow-control bits are descrambled on arrival, while
  // the frame before is still held.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
      frame_data  <= '0;
    end else begin
      frame_valid <= in_valid;
      if (in_valid)
        frame_data <= in_data[49:0];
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
  decoder_state_t n;

  tmr_register #(.WIDTH(DECODER_BITS), .RESET(decoder_reset())) copy_a (.clk, .reset, .next(n),
                                                                        .state_q(state_a));
  tmr_register #(.WIDTH(DECODER_BITS), .RESET(decoder_reset())) copy_b (.clk, .reset, .next(n),
                                                                        .state_q(state_b));
  tmr_register #(.WIDTH(DECODER_BITS), .RESET(decoder_reset())) copy_c (.clk, .reset, .next(n),
                                                                        .state_q(state_c));

  vote3 #(.WIDTH(DECODER_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(voted));

  assign s = decoder_state_t'(voted);

  // STEP TIMING
  // Step g loads its bit window in cycle 1 + 2g, searches it in 2 + 2g,
  // decodes in 3 + 2g and applies the result in 4 + 2g, so results land in
  // even cycles and decodes in odd ones. The decode slot also serves as the
  // result slot. In cycle 0 it names the slot of step 6 for step 7, which is
  // the same slot in every mode.
  logic       load_cycle;
  logic [2:0] load_character;
  logic [1:0] load_slot;
  logic [1:0] step_decode_slot;
  logic [3:0] window_phase;           // phase or search floor of the loaded step

  assign load_cycle       = s.frame && s.cycle[0] && !s.cycle[4] && !frame_valid;
  assign search_cycle     = s.frame && !s.cycle[0] && s.cycle[4:1] != 4'd0 && !frame_valid;
  assign decode_cycle     = s.frame && s.cycle[0] && s.cycle[4:1] != 4'd0 && !frame_valid;
  assign load_character   = 3'(s.cycle >> 1);
  assign load_slot        = step_slot(s.mode, load_character);
  assign step_decode_slot = step_slot(s.mode, decode_step(s.cycle));
  assign result_slot      = step_decode_slot;

  // ELINK ALIGNMENT
  // Phase and alignment of the slots live in two memories of three copies
  // each, voted on the read. The phase memory is read by the load and the
  // alignment memory by the decode and the result, and both are written by
  // the decode, the alignment memory also by the result. A decode lies in an
  // odd cycle and a result in an even one, so each memory has one write a
  // cycle. A stale slot reads as unaligned with its floor at 9.
  logic [3:0]  phase_write_data, phase_a, phase_b, phase_c, phase_read;
  logic [3:0]  load_phase;
  logic        phase_write;
  alignment_t  alignment_write_data, alignment_a, alignment_b, alignment_c, alignment_read;
  logic        alignment_write;
  logic        decode_stale;
  logic        decode_aligned;        // slot of the decode or result
  logic        decode_unaligned;      // decode of an unaligned elink
  logic        result_loss;           // fourth violation in a row

  tmr_memory #(.WIDTH(4), .DEPTH(4)) phase_copy_a (
    .clk, .write(phase_write), .write_address(step_decode_slot), .write_data(phase_write_data),
    .read_address(load_slot), .read_data(phase_a));
  tmr_memory #(.WIDTH(4), .DEPTH(4)) phase_copy_b (
    .clk, .write(phase_write), .write_address(step_decode_slot), .write_data(phase_write_data),
    .read_address(load_slot), .read_data(phase_b));
  tmr_memory #(.WIDTH(4), .DEPTH(4)) phase_copy_c (
    .clk, .write(phase_write), .write_address(step_decode_slot), .write_data(phase_write_data),
    .read_address(load_slot), .read_data(phase_c));

  tmr_memory #(.WIDTH(4), .DEPTH(4)) alignment_copy_a (
    .clk, .write(alignment_write), .write_address(step_decode_slot),
    .write_data(alignment_write_data), .read_address(step_decode_slot), .read_data(alignment_a));
  tmr_memory #(.WIDTH(4), .DEPTH(4)) alignment_copy_b (
    .clk, .write(alignment_write), .write_address(step_decode_slot),
    .write_data(alignment_write_data), .read_address(step_decode_slot), .read_data(alignment_b));
  tmr_memory #(.WIDTH(4), .DEPTH(4)) alignment_copy_c (
    .clk, .write(alignment_write), .write_address(step_decode_slot),
    .write_data(alignment_write_data), .read_address(step_decode_slot), .read_data(alignment_c));

  vote3 #(.WIDTH(4)) phase_voter (.a(phase_a), .b(phase_b), .c(phase_c), .q(phase_read));
  vote3 #(.WIDTH(4)) alignment_voter (.a(alignment_a), .b(alignment_b), .c(alignment_c),
                                      .q(alignment_read));

  // Icarus cannot index a struct member with a variable.
  logic [3:0] stale, next_stale;

  assign stale            = s.stale;
  assign load_phase       = stale[load_slot] ? 4'd9 : phase_read;
  assign decode_stale     = stale[step_decode_slot];
  assign decode_aligned   = alignment_read.aligned && !decode_stale;
  assign decode_unaligned = decode_cycle && !decode_aligned;
  assign result_loss      = s.decoded && code_error_q && alignment_read.violations == 2'd3;

  // A decode of an unaligned elink takes the comma, or moves its floor to
  // zero, which is comma_phase_q without one. Disparity and violations of an
  // unaligned elink are never read, so it writes them either way. The fourth
  // violation wraps the count to zero as it drops the alignment.
  always_comb begin
    phase_write          = decode_unaligned;
    phase_write_data     = comma_phase_q;
    alignment_write      = decode_unaligned || s.decoded;
    alignment_write_data = {comma_found_q, comma_negative_q, 2'd0};
    if (s.decoded)
      alignment_write_data = {!result_loss, rd_out_q,
                              code_error_q ? alignment_read.violations + 2'd1 : 2'd0};
  end

  // NEXT STATE
  // A frame time starts with every delivered frame, and every 18 cycles
  // without one. Frames in the search can come 21 cycles apart and must not
  // restart it, or the slots would age by a partial frame time each.
  logic start;

  assign start = (frame_valid && deliver) || s.cycle == 5'd0;

  always_comb begin
    n = s;
    n.lost      = s.lost || lane_lost;
    n.decoded   = decode_cycle && decode_aligned;
    n.realigned = decode_unaligned && comma_found_q;
    n.cycle     = (s.cycle == FRAME_CYCLES - 5'd1) ? 5'd0 : s.cycle + 5'd1;

    // frame time
    if (start) begin
      n.cycle   = 5'd1;
      n.frame   = frame_valid && deliver;
      n.first   = frame_valid && deliver && first;
      n.restart = n.lost || n.first || mode != s.mode;
      n.lost    = 1'b0;
      n.mode    = mode;
    end

    // A decode never falls in a start cycle, so a restart and the clear of a
    // stale slot never meet.
    next_stale = stale;
    if (decode_unaligned)
      next_stale[step_decode_slot] = 1'b0;
    if (start && n.restart)
      next_stale = 4'hF;
    n.stale = next_stale;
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
    for (int k = 0; k < 3; k++)
      character[k] <= take[k] ? in_data[79 - 10 * k -: 10] : 10'd0;
    for (int k = 3; k < 8; k++)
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
  // Slots close in order, so the history is a queue of the last four closing
  // steps instead of one register per slot. A slot's first step finds its
  // bits four closes back in mode 0, two in mode 1 and in the step before in
  // mode 2. This needs every delivered frame time to reach its last load in
  // cycle 15. An early frame is never delivered and comes with a lock loss,
  // whose restart sets every search floor to 9 before the next delivered one.
  logic [8:0] earlier;

  always_comb begin
    earlier = window[8:0];
    if (step_opens_slot(s.mode, load_character))
      case (s.mode)
        2'd1:    earlier = history[1];
        2'd2:    earlier = window[8:0];
        default: earlier = history[3];
      endcase
  end

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      frame_rs_bad <= uncorrectable;
    end else if (load_cycle) begin
      window        <= {earlier, step_bits};
      // The step decoded in this cycle may be of the same elink and move its phase.
      window_phase  <= (decode_unaligned && step_decode_slot == load_slot) ? comma_phase_q
                                                                            : load_phase;
      if (step_closes_slot(s.mode, load_character))
        history <= {history[2:0], step_bits[8:0]};
    end
  end

  // COMMA SEARCH
  // Candidate q starts at bit 18 - q of the window, and an unaligned elink
  // takes the first comma at or after its search floor. Both commas have the
  // same bit changes, so a candidate is compared on those, and window bit 9,
  // which is bit q of candidate q, gives the sign. Two commas can only meet
  // at positions 0 and 9, with the same sign, so position 9 gives way to 0.
  logic [17:0] change;
  logic        last_hit;

  assign change = window[18:1] ^ window[17:0];

  always_comb begin
    for (int q = 0; q < 10; q++)
      comma_hit[q] = q >= int'(window_phase) && change[17 - q -: 9] == COMMA_CHANGES;
    last_hit       = comma_hit[9] && !comma_hit[0];
    comma_found    = |comma_hit;
    comma_phase    = {comma_hit[8] || last_hit,
                      |comma_hit[7:4],
                      comma_hit[2] || comma_hit[3] || comma_hit[6] || comma_hit[7],
                      comma_hit[1] || comma_hit[3] || comma_hit[5] || comma_hit[7] || last_hit};
    comma_negative = window[9] == |(comma_hit & COMMA_NEGATIVE);
  end

  // CHARACTER CUT
  // Four shift stages keep only the window bits still needed below them.
  logic [16:0] by_eight;
  logic [12:0] by_four;
  logic [10:0] by_two;
  logic [9:0]  by_one;

  assign by_eight = window_phase[3] ? {window[10:0], 6'b0} : window[18:2];
  assign by_four  = window_phase[2] ? by_eight[12:0] : by_eight[16:4];
  assign by_two   = window_phase[1] ? by_four[10:0] : by_four[12:2];
  assign by_one   = window_phase[0] ? by_two[9:0] : by_two[10:1];

  always_ff @(posedge clk) begin
    if (search_cycle) begin
      code_q           <= by_one;
      comma_found_q    <= comma_found;
      comma_phase_q    <= comma_phase;
      comma_negative_q <= comma_negative;
    end
  end

  // CHARACTER DECODE
  decode_8b10b decoder (.code(code_q), .rd_in(alignment_read.disparity), .data(decoded_byte),
                        .k(decoded_k), .rd_out, .code_error, .disparity_error);

  always_ff @(posedge clk) begin
    if (decode_cycle) begin
      char_byte_q     <= decoded_byte;
      char_k_q        <= decoded_k;
      code_error_q    <= code_error;
      char_error_q    <= code_error || disparity_error;
      rd_out_q        <= rd_out;
    end
  end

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
        slot_restart   <= result_loss;
      end else if (!start) begin
        case (s.cycle)
          5'd2, 5'd3, 5'd5, 5'd7: begin
            step_valid     <= 1'b1;
            char_slot      <= (s.cycle == 5'd2) ? 2'd0 : 2'(s.cycle >> 1);
            frame_tick     <= 1'b1;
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
      char_byte   <= char_byte_q;
      char_k      <= char_k_q;
      char_error  <= char_error_q;
      char_rs_bad <= frame_rs_bad;
    end
  end

  // SLOW CONTROL
  slow_control packer (.clk, .reset, .frame(frame_valid && deliver), .first, .lane_lost,
                       .nibble, .enable(sc_enable), .group_valid(sc_valid),
                       .group(sc_group), .group_count(sc_count));

endmodule
