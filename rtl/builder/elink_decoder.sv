// Comma alignment and time-shared 8b/10b decoding of the elinks of one lane.
module elink_decoder
  import builder_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // FRAMES
  input  logic        frame_valid,
  input  logic [83:0] frame_data,      // descrambled
  input  logic        deliver,
  input  logic        first,
  input  logic        uncorrectable,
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
  localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;

  logic [DECODER_BITS-1:0] state_a, state_b, state_c, voted;
  decoder_state_t          s;

  logic [79:0]      stream;           // elink bits of the frame, shifted one character per step
  logic [3:0][8:0]  history;          // last nine bits of each elink
  logic             frame_rs_bad;
  logic [18:0]      window;

  logic             search_cycle;
  logic             decode_cycle;
  logic [1:0]       search_slot;
  logic [1:0]       decode_slot;
  logic [1:0]       result_slot;

  logic [9:0]       candidate [10];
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

  // Per-elink fields are copied out of the struct because Icarus cannot
  // index an array member with a variable.
  logic [3:0]      aligned;
  logic [3:0][3:0] phase;
  logic [3:0]      disparity;
  logic [3:0][1:0] violations;

  assign aligned    = s.aligned;
  assign phase      = s.phase;
  assign disparity  = s.disparity;
  assign violations = s.violations;

  // NEXT STATE
  // A frame time starts with every frame, and every 18 cycles without one.
  logic            start;
  logic [1:0]      step_decode_slot;
  logic [3:0]      next_aligned;
  logic [3:0][3:0] next_phase;
  logic [3:0]      next_disparity;
  logic [3:0][1:0] next_violations;

  assign start            = frame_valid || s.cycle == 5'd0;
  assign step_decode_slot = step_slot(s.mode, decode_step(s.cycle));

  always_comb begin
    n = s;
    next_aligned    = s.aligned;
    next_phase      = s.phase;
    next_disparity  = s.disparity;
    next_violations = s.violations;
    n.lost      = s.lost || lane_lost;
    n.decoded   = 1'b0;
    n.realigned = 1'b0;
    n.cycle     = (s.cycle == FRAME_CYCLES - 5'd1) ? 5'd0 : s.cycle + 5'd1;

    // character result
    if (s.decoded) begin
      next_disparity[result_slot] = rd_out_q;
      if (!code_error_q) begin
        next_violations[result_slot] = 2'd0;
      end else if (violations[result_slot] == 2'd3) begin
        next_aligned[result_slot]    = 1'b0;
        next_violations[result_slot] = 2'd0;
      end else begin
        next_violations[result_slot] = violations[result_slot] + 2'd1;
      end
    end

    // decode or comma
    if (decode_cycle) begin
      if (next_aligned[step_decode_slot]) begin
        n.decoded = 1'b1;
      end else if (comma_found_q) begin
        n.realigned                       = 1'b1;
        next_aligned[step_decode_slot]    = 1'b1;
        next_phase[step_decode_slot]      = comma_phase_q;
        next_disparity[step_decode_slot]  = comma_negative_q;
        next_violations[step_decode_slot] = 2'd0;
      end else begin
        next_phase[step_decode_slot] = 4'd0;
      end
    end

    // frame time
    if (start) begin
      n.cycle   = 5'd1;
      n.frame   = frame_valid && deliver;
      n.first   = frame_valid && deliver && first;
      n.restart = n.lost || n.first || mode != s.mode;
      n.lost    = 1'b0;
      n.mode    = mode;
      if (n.restart) begin
        next_aligned    = '0;
        next_phase      = {4{4'd9}};
        next_disparity  = '0;
        next_violations = '0;
      end
    end

    n.aligned    = next_aligned;
    n.phase      = next_phase;
    n.disparity  = next_disparity;
    n.violations = next_violations;
  end

  // STEP TIMING
  // Step g loads its bit window in cycle 1 + 2g, searches it in 2 + 2g,
  // decodes in 3 + 2g and applies the result in 4 + 2g.
  logic       load_cycle;
  logic [2:0] load_character;
  logic [1:0] load_slot;
  logic [1:0] window_slot;
  logic [3:0] window_phase;           // phase or search floor of the loaded step

  assign load_cycle       = s.frame && s.cycle[0] && s.cycle <= 5'd15 && !frame_valid;
  assign search_cycle     = s.frame && !s.cycle[0] && s.cycle >= 5'd2 && !frame_valid;
  assign decode_cycle     = s.frame && s.cycle[0] && s.cycle >= 5'd3 && !frame_valid;
  assign load_character   = 3'(s.cycle >> 1);
  assign load_slot        = step_slot(s.mode, load_character);
  assign search_slot      = window_slot;
  assign result_slot      = step_slot(s.mode, result_step(s.cycle));

  // BIT WINDOW
  // Nine bits of history and the ten new bits of the step, first bit in bit 18.
  always_ff @(posedge clk) begin
    if (frame_valid) begin
      stream       <= frame_data[79:0];
      frame_rs_bad <= uncorrectable;
    end else if (load_cycle) begin
      window      <= {step_opens_slot(s.mode, load_character) ? history[load_slot] : window[8:0],
                      stream[79:70]};
      window_slot <= load_slot;
      stream      <= stream << 10;
      // The step decoded in this cycle may be of the same elink and move its phase.
      if (decode_cycle && decode_slot == load_slot && !aligned[load_slot])
        window_phase <= comma_found_q ? comma_phase_q : 4'd0;
      else
        window_phase <= phase[load_slot];
      if (step_closes_slot(s.mode, load_character))
        history[load_slot] <= stream[78:70];
    end
  end

  // COMMA SEARCH
  // Candidates start at bit q of the window; an unaligned elink takes the
  // first comma at or after its search floor.
  always_comb begin
    for (int q = 0; q < 10; q++) begin
      candidate[q] = window[18 - q -: 10];
      comma_hit[q] = q >= int'(window_phase)
                     && (candidate[q] == COMMA_NEGATIVE || candidate[q] == COMMA_POSITIVE);
    end
    comma_found    = 1'b0;
    comma_phase    = 4'd0;
    comma_negative = 1'b0;
    for (int q = 9; q >= 0; q--) begin
      if (comma_hit[q]) begin
        comma_found    = 1'b1;
        comma_phase    = 4'(q);
        comma_negative = candidate[q] == COMMA_NEGATIVE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_cycle) begin
      decode_slot      <= search_slot;
      code_q           <= candidate[window_phase];
      comma_found_q    <= comma_found;
      comma_phase_q    <= comma_phase;
      comma_negative_q <= comma_negative;
    end
  end

  // CHARACTER DECODE
  decode_8b10b decoder (.code(code_q), .rd_in(disparity[decode_slot]), .data(decoded_byte),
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
        slot_restart   <= s.decoded && code_error_q && violations[result_slot] == 2'd3;
      end else if (!frame_valid) begin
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
                       .nibble(frame_data[83:80]), .enable(sc_enable), .group_valid(sc_valid),
                       .group(sc_group), .group_count(sc_count));

endmodule
