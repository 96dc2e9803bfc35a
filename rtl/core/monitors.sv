// Statistics and upset counters, swept into distributed RAM every lane frame and folded into a SECDED RAM on a fixed schedule.
module monitors
  import monitors_pkg::*;
(
  input  logic                        clk,                 // core
  input  logic                        power_on_reset,

  // EVENTS
  input  logic [15:0][EVENT_BITS-1:0] lane_events,
  input  logic [15:0]                 buffer_corrected,
  input  logic [15:0]                 buffer_uncorrectable,
  input  logic [UPSET_INPUTS-1:0]     upset_events,

  // REGISTER COMMAND, HELD UNTIL DONE
  input  logic                        request,
  input  logic [7:0]                  opcode,
  input  logic [7:0]                  address,       // within 0x0100 to 0x01FF
  output logic                        done,
  output logic [31:0]                 read_data,
  output logic [7:0]                  status
);

  // CONTROL COPIES
  logic [STATE_BITS-1:0] state_a, state_b, state_c, voted;
  monitor_state_t        s, n;

  tmr_register #(.WIDTH(STATE_BITS), .RESET(monitor_reset())) copy_a (
    .clk, .reset(power_on_reset), .next(n), .state_q(state_a)
  );
  tmr_register #(.WIDTH(STATE_BITS), .RESET(monitor_reset())) copy_b (
    .clk, .reset(power_on_reset), .next(n), .state_q(state_b)
  );
  tmr_register #(.WIDTH(STATE_BITS), .RESET(monitor_reset())) copy_c (
    .clk, .reset(power_on_reset), .next(n), .state_q(state_c)
  );

  vote3 #(.WIDTH(STATE_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(voted));

  assign s = monitor_state_t'(voted);

  // A flipped copy differs from the others for exactly one cycle, and the
  // disagreement is counted one cycle later.
  logic disagree;

  // SLOTS
  // The level-2 stage works on position p. The RAM reads the word of
  // position p + 2, the sum stage serves p - 1 and the RAM writes p - 2.
  logic [4:0] read_position, sum_position, write_position;
  logic [2:0] read_pair, write_pair;
  logic       last_position, last_pair;

  assign last_position  = s.position == 5'(POSITIONS - 1);
  assign last_pair      = s.pair == 3'(PAIRS - 1);
  assign read_position  = position_plus(s.position, 2);
  assign sum_position   = position_plus(s.position, -1);
  assign write_position = position_plus(s.position, -2);
  assign read_pair      = s.position < 5'(POSITIONS - 2) ? s.pair
                        : last_pair ? 3'd0 : s.pair + 3'd1;
  assign write_pair     = s.position >= 5'd2 ? s.pair
                        : (s.pair == 3'd0) ? 3'(PAIRS - 1) : s.pair - 3'd1;

  logic read_slot, scrub_slot, scrub_sum, sum_folds;

  assign scrub_slot = read_position == 5'(EARLY_SPARE) && last_pair;
  assign read_slot  = spare(read_position) && !scrub_slot;
  assign scrub_sum  = s.position == 5'(EARLY_SPARE + 1) && last_pair;
  assign sum_folds  = !spare(sum_position);

  // COMMAND DECODE
  // Counter (row, column) is in word {pair, column}, with row 15 as the
  // odd half of pair 5.
  logic [3:0] row;
  logic [6:0] command_word;
  logic       mapped, read_command, collide, issue, ram_done, quick_done;

  assign row          = address[7:4];
  assign command_word = {(row == 4'(GLOBAL_ROW)) ? 3'(PAIRS - 1) : row[3:1], address[3:0]};
  assign mapped       = row < 4'(LANE_ROWS) || row == 4'(GLOBAL_ROW);
  assign read_command = opcode == 8'h01 && mapped;

  // Port B must not read the word that port A writes in the same cycle. The
  // late read slot writes a spare position, and the early one the fold of
  // position 8.
  assign collide  = read_position == 5'(EARLY_SPARE)
                    && command_word == {s.pair, lane_at(5'(EARLY_SPARE - 4))};
  assign issue    = !s.clearing && read_slot && request && read_command && !s.issued && !collide;

  assign ram_done   = s.issued && request
                      && (s.position == 5'(EARLY_SPARE + 1) || s.position == 5'(LATE_SPARE + 1));
  assign quick_done = request && !s.clearing && !read_command;

  // RAM DATA PATH
  logic        read_enable, write_enable, fold_write;
  logic [8:0]  read_address, write_address;
  logic [71:0] ram_word, write_word;
  logic [71:0] stored;
  logic [63:0] corrected_data, checked;
  logic        word_corrected, word_uncorrectable;
  logic        checked_corrected, checked_uncorrectable;
  logic [10:0] fold_low, fold_high;     // of the word in the sum stage
  logic [63:0] sum;

  // The read port follows the next clear flag, so the last clear cycle reads
  // word {0, 0}, which is clear by then. The first fold after the clear then
  // takes zero and not the last word read before the reset.
  always_comb begin
    read_enable  = !n.clearing;
    read_address = {2'b00, read_pair, lane_at(read_position)};
    if (scrub_slot) begin
      read_enable  = !s.clearing && !folded(s.pointer);
      read_address = s.pointer;
    end else if (read_slot) begin
      read_enable  = issue;
      read_address = {2'b00, command_word};
    end
  end

  assign fold_write    = !s.clearing && !spare(write_position);
  assign write_enable  = s.clearing || fold_write || s.scrub_write;
  assign write_address = fold_write ? {2'b00, write_pair, lane_at(write_position)} : s.pointer;

  monitors_ram ram (
    .clk, .write_enable, .write_address, .write_data(write_word), .read_enable, .read_address,
    .read_data(ram_word)
  );

  secded72_decode check (.word(stored), .data(corrected_data), .corrected(word_corrected),
                         .uncorrectable(word_uncorrectable));

  // Clear and scrub writes are zero, which is also the codeword of zero, so
  // the sum of the spare positions and of every clear cycle is zero.
  always_ff @(posedge clk) begin
    if (s.clearing) stored <= '0;
    else            stored <= ram_word;

    checked               <= corrected_data;
    checked_corrected     <= word_corrected;
    checked_uncorrectable <= word_uncorrectable;

    if (s.clearing || !sum_folds) sum <= '0;
    else sum <= {checked[63:32] + 32'(fold_high), checked[31:0] + 32'(fold_low)};
  end

  secded72_encode encode (.data(sum), .word(write_word));

  // NEXT STATE
  logic scrub_counted;

  assign scrub_counted = scrub_sum && !folded(s.pointer);

  always_comb begin
    n = s;
    n.scrub_write = 1'b0;

    if (s.clearing) begin
      n.pointer = s.pointer + 9'd1;
      if (s.pointer == 9'd511)
        n.clearing = 1'b0;
    end else begin
      n.position = last_position ? 5'd0 : s.position + 5'd1;
      if (last_position)
        n.pair = last_pair ? 3'd0 : s.pair + 3'd1;
      n.lane = lane_at(n.position);
      if (write_position == 5'(EARLY_SPARE) && last_pair)
        n.pointer = s.pointer + 9'd1;
      n.scrub_write = scrub_counted && (checked_corrected || checked_uncorrectable);
    end

    if (issue)
      n.issued = 1'b1;
    if (!request || ram_done)
      n.issued = 1'b0;
  end

  // REPLY
  always_comb begin
    done      = ram_done || quick_done;
    read_data = '0;
    status    = 8'd0;
    if (ram_done)
      read_data = row[0] ? checked[63:32] : checked[31:0];
    else if (opcode == 8'h01 || !mapped)
      status = 8'd1;
    else
      status = 8'd3;
  end

  // GLOBAL INPUTS
  logic ram_corrected, ram_uncorrectable;

  // Registered, to keep the schedule decode off the pre-counters.
  always_ff @(posedge clk) begin
    ram_corrected     <= checked_corrected && !s.clearing && (sum_folds || scrub_counted);
    ram_uncorrectable <= checked_uncorrectable && !s.clearing && (sum_folds || scrub_counted);
    disagree          <= |((state_a ^ state_b) | (state_a ^ state_c));
  end

  // PRE-COUNTERS
  // Every pre-counter runs free and is read, not cleared, at each visit of
  // its lane, except the frame values, which hold the last frame, and the
  // two buffer sums, which restart at their visit.
  logic [15:0] visit_select;     // lane whose pre-counters are taken in this cycle

  for (genvar lane = 0; lane < 16; lane++) begin : selects
    assign visit_select[lane] = s.position == 5'((position_of(lane) + POSITIONS - 1) % POSITIONS);
  end

  lane_count_t [15:0] counts;

  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    logic [EVENT_BITS-1:0] event_bits;
    lane_count_t           count;

    assign event_bits   = lane_events[lane];
    assign counts[lane] = count;

    always_ff @(posedge clk)
      if (s.clearing) begin
        count <= '0;
      end else begin
        if (event_bits[EVENT_FRAME]) begin
          count.frame     <= !count.frame;
          count.header    <= event_bits[EVENT_HEADER];
          count.corrected <= event_bits[EVENT_CORRECTED +: 3];
          count.failed    <= event_bits[EVENT_FAILED +: 2];
        end
        if (event_bits[EVENT_CHARACTER]) count.character <= step4(count.character);
        if (event_bits[EVENT_CHUNK])     count.chunk     <= step3(count.chunk);
        if (event_bits[EVENT_BLOCK])     count.block     <= step3(count.block);
        if (event_bits[EVENT_OVERFLOW])  count.overflow  <= step3(count.overflow);
        if (event_bits[EVENT_LOST])      count.lost      <= !count.lost;
        if (event_bits[EVENT_RELOCKED])  count.relocked  <= !count.relocked;
        if (event_bits[EVENT_RECENTRED]) count.recentred <= !count.recentred;
      end
  end

  logic [15:0]      global_inputs;
  logic [15:0][4:0] global_counts;
  logic [1:0][8:0]  buffer_counts;
  logic [1:0][4:0]  buffer_steps;

  assign global_inputs = {disagree, upset_events, 2'b00, ram_uncorrectable, ram_corrected};

  always_comb begin
    buffer_steps = '0;
    for (int lane = 0; lane < 16; lane++) begin
      buffer_steps[0] += 5'(buffer_corrected[lane]);
      buffer_steps[1] += 5'(buffer_uncorrectable[lane]);
    end
  end

  for (genvar column = 0; column < 16; column++) begin : globals
    if (column == 2 || column == 3) begin : buffer
      logic [8:0] count;

      assign global_counts[column]     = '0;
      assign buffer_counts[column - 2] = count;

      always_ff @(posedge clk)
        if (s.clearing)                count <= '0;
        else if (visit_select[column]) count <= 9'(buffer_steps[column - 2]);
        else                           count <= count + 9'(buffer_steps[column - 2]);
    end else begin : pulse
      logic [4:0] count;

      assign global_counts[column] = count;

      always_ff @(posedge clk)
        if (s.clearing)                 count <= '0;
        else if (global_inputs[column]) count <= step5(count);
    end
  end

  // VISIT
  // The visit mux takes its selects registered from the next position, as
  // data that is rebuilt every cycle, so that the pulse index can be decoded
  // ahead of the visit register. With the level-2 word registered, the
  // decode and the three sums behind it were the longest path of the unit.
  lane_count_t visit, visit_next;
  logic [8:0]  global_visit, global_next;
  logic [4:0]  global_index;       // index of the pulse pre-counter in global_visit
  logic [15:0] visit_take;         // visit_select of this cycle

  always_ff @(posedge clk)
    for (int lane = 0; lane < 16; lane++)
      visit_take[lane] <= n.position == 5'((position_of(lane) + POSITIONS - 1) % POSITIONS);

  always_comb begin
    visit_next  = '0;
    global_next = '0;
    for (int lane = 0; lane < 16; lane++)
      if (visit_take[lane]) begin
        visit_next |= counts[lane];
        if (lane == 2 || lane == 3) global_next |= buffer_counts[lane - 2];
        else                        global_next |= 9'(global_counts[lane]);
      end
  end

  always_ff @(posedge clk) begin
    visit        <= visit_next;
    global_visit <= global_next;
    global_index <= index5(global_next[4:0]);
  end

  // LEVEL-2 STAGE
  level2_t    old, updated, written;
  logic [3:0] lane;
  logic       stage_valid, buffer_column;

  assign lane          = s.lane;
  assign stage_valid   = !s.clearing && !spare(s.position);
  assign buffer_column = lane == 4'd2 || lane == 4'd3;

  logic       new_frame;
  logic [3:0] character_index, character_gap, character_step;
  logic [2:0] chunk_index, block_index, overflow_index;
  logic [3:0] chunk_gap, block_gap, overflow_gap;
  logic [2:0] chunk_step, block_step, overflow_step;
  logic [5:0] global_gap;
  logic [4:0] global_step;
  logic [4:0] character_wide;
  logic [6:0] pulse_total;
  logic [10:0] buffer_total;

  // A step is the index difference modulo 2^k - 1: the difference, less one
  // when it borrows.
  always_comb begin
    new_frame       = visit.frame ^ old.frame_last;

    character_index = index4(visit.character);
    character_wide  = {1'b0, character_index} - {1'b0, old.character_last};
    character_gap   = character_wide[3:0];
    character_step  = character_gap - 4'(character_wide[4]);

    chunk_index     = index3(visit.chunk);
    block_index     = index3(visit.block);
    overflow_index  = index3(visit.overflow);
    chunk_gap       = {1'b0, chunk_index} - {1'b0, old.chunk_last};
    block_gap       = {1'b0, block_index} - {1'b0, old.block_last};
    overflow_gap    = {1'b0, overflow_index} - {1'b0, old.overflow_last};
    chunk_step      = chunk_gap[2:0] - 3'(chunk_gap[3]);
    block_step      = block_gap[2:0] - 3'(block_gap[3]);
    overflow_step   = overflow_gap[2:0] - 3'(overflow_gap[3]);

    global_gap      = {1'b0, global_index} - {1'b0, old.global_count[11:7]};
    global_step     = global_gap[4:0] - 5'(global_gap[5]);
    pulse_total     = old.global_count[6:0] + 7'(global_step);
    buffer_total    = old.global_count[10:0] + 11'(global_visit);

    updated                 = old;
    updated.frame_last      = visit.frame;
    updated.frame_total     = old.frame_total + 3'(new_frame);
    updated.header_total    = old.header_total + 3'(new_frame && visit.header);
    updated.corrected_total = old.corrected_total + (new_frame ? 5'(visit.corrected) : 5'd0);
    updated.failed_total    = old.failed_total + (new_frame ? 4'(visit.failed) : 4'd0);
    updated.character_last  = character_index;
    updated.character_total = old.character_total + 6'(character_step);
    updated.lost_last       = visit.lost;
    updated.lost_total      = old.lost_total | (visit.lost ^ old.lost_last);
    updated.relocked_last   = visit.relocked;
    updated.relocked_total  = old.relocked_total | (visit.relocked ^ old.relocked_last);
    updated.recentred_last  = visit.recentred;
    updated.recentred_total = old.recentred_total | (visit.recentred ^ old.recentred_last);
    updated.chunk_last      = chunk_index;
    updated.chunk_total     = old.chunk_total + 5'(chunk_step);
    updated.block_last      = block_index;
    updated.block_total     = old.block_total + block_step;
    updated.overflow_last   = overflow_index;
    updated.overflow_total  = old.overflow_total + overflow_step;
    updated.global_count    = buffer_column ? {1'b0, buffer_total} : {global_index, pulse_total};
  end

  // The result is registered, and in the next cycle, the sum stage, the
  // totals of the pair being folded go to the sum and restart at zero in the
  // word written back. The word is read again 17 cycles later.
  level2_t    result;
  logic       result_buffer;       // the result of global column 2 or 3
  logic [2:0] sum_pair;

  always_ff @(posedge clk)
    if (stage_valid) begin
      result        <= updated;
      result_buffer <= buffer_column;
    end else begin
      result        <= '0;
      result_buffer <= 1'b0;
    end

  assign sum_pair = s.position != 5'd0 ? s.pair : (s.pair == 3'd0) ? 3'(PAIRS - 1) : s.pair - 3'd1;

  always_comb begin
    written = result;
    case (sum_pair)
      3'd0: begin
        fold_low  = 11'(result.frame_total);
        fold_high = 11'(result.header_total);
        written.frame_total  = '0;
        written.header_total = '0;
      end
      3'd1: begin
        fold_low  = 11'(result.corrected_total);
        fold_high = 11'(result.failed_total);
        written.corrected_total = '0;
        written.failed_total    = '0;
      end
      3'd2: begin
        fold_low  = 11'(result.character_total);
        fold_high = 11'(result.lost_total);
        written.character_total = '0;
        written.lost_total      = '0;
      end
      3'd3: begin
        fold_low  = 11'(result.relocked_total);
        fold_high = 11'(result.recentred_total);
        written.relocked_total  = '0;
        written.recentred_total = '0;
      end
      3'd4: begin
        fold_low  = 11'(result.chunk_total);
        fold_high = 11'(result.block_total);
        written.chunk_total = '0;
        written.block_total = '0;
      end
      default: begin
        fold_low  = 11'(result.overflow_total);
        fold_high = result_buffer ? result.global_count[10:0] : 11'(result.global_count[6:0]);
        written.overflow_total = '0;
        written.global_count   = result_buffer ? 12'd0 : {result.global_count[11:7], 7'd0};
      end
    endcase
  end

  // LEVEL-2 WORDS
  // Block RAM read two cycles ahead at the lane of position p + 2, with the
  // output registered into old, because the block RAM output is too late
  // for the level-2 stage. The sum stage writes the lane of position p - 1.
  // Only lane positions are read or written, and two lane positions three
  // apart hold two different lanes, so a read never meets a write of its
  // word. The output is zero after a cycle without a read, which gives the
  // cleared word of lane 15 at the first position 17 after the clear.
  logic [3:0] level2_address;
  logic       level2_enable, level2_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] level2_word;     // bits 71:64 padding
  /* verilator lint_on UNUSEDSIGNAL */

  assign level2_enable  = s.clearing || !spare(sum_position);
  assign level2_address = s.clearing ? s.pointer[3:0] : lane_at(sum_position);
  assign level2_read    = !s.clearing && !spare(read_position);

  ebr_simple #(.COLUMNS(4), .ADDRESS_BITS(4), .CLEAR(1'b1)) level2 (
    .write_clk(clk), .write_enable(level2_enable), .write_address(level2_address),
    .write_data(72'(written)),
    .read_clk(clk), .read_enable(level2_read), .read_address(lane_at(read_position)),
    .read_data(level2_word)
  );

  always_ff @(posedge clk)
    old <= level2_t'(level2_word[63:0]);

`ifndef SYNTHESIS
  // WINDOW CHECKS
  // Events of each pre-counter between two visits, and totals between two
  // folds, against the modulus and width they rely on.
  function automatic logic lane_event(input logic [EVENT_BITS-1:0] bits, input int counter);
    case (counter)
      0:       return bits[EVENT_FRAME];
      4:       return bits[EVENT_CHARACTER];
      5:       return bits[EVENT_LOST];
      6:       return bits[EVENT_RELOCKED];
      7:       return bits[EVENT_RECENTRED];
      8:       return bits[EVENT_CHUNK];
      9:       return bits[EVENT_BLOCK];
      10:      return bits[EVENT_OVERFLOW];
      default: return 1'b0;
    endcase
  endfunction

  function automatic int unsigned lane_limit(input int counter);
    case (counter)
      4:       return 14;
      8, 9, 10: return 6;
      default: return 1;
    endcase
  endfunction

  for (genvar lane_index = 0; lane_index < 16; lane_index++) begin : windows
    int unsigned events [11];

    always @(posedge clk) begin
      for (int k = 0; k < 11; k++) begin
        if (!s.clearing && visit_select[lane_index] && events[k] > lane_limit(k))
          $error("monitors: pre-counter of row %0d, lane %0d wrapped (%0d events in a visit)", k,
                 lane_index, events[k]);
        events[k] <= (power_on_reset || s.clearing) ? 0
                   : (visit_select[lane_index] ? 0 : events[k])
                     + 32'(lane_event(lane_events[lane_index], k));
      end
      if (!lane_events[lane_index][EVENT_FRAME]
          && (lane_events[lane_index][EVENT_HEADER] || lane_events[lane_index][EVENT_FAILED +: 2] != 0
              || lane_events[lane_index][EVENT_CORRECTED +: 3] != 0))
        $error("monitors: lane %0d gives frame values without a frame", lane_index);
    end
  end

  for (genvar column = 0; column < 16; column++) begin : global_windows
    int unsigned events;

    always @(posedge clk) begin
      if (!s.clearing && visit_select[column] && events > ((column == 2 || column == 3) ? 511 : 30))
        $error("monitors: pre-counter of global column %0d wrapped", column);
      events <= (power_on_reset || s.clearing) ? 0
              : (visit_select[column] ? 0 : events)
                + ((column == 2 || column == 3) ? 32'(buffer_steps[column & 1]) : 32'(global_inputs[column]));
    end
  end

  always @(posedge clk)
    if (!power_on_reset && stage_valid) begin
      if (32'(old.frame_total) + 32'(new_frame) >= 8 || 32'(old.header_total) + 32'(new_frame) >= 8
          || 32'(old.corrected_total) + (new_frame ? 32'(visit.corrected) : 0) >= 32
          || 32'(old.failed_total) + (new_frame ? 32'(visit.failed) : 0) >= 16
          || 32'(old.character_total) + 32'(character_step) >= 64
          || 32'(old.chunk_total) + 32'(chunk_step) >= 32
          || 32'(old.block_total) + 32'(block_step) >= 8
          || 32'(old.overflow_total) + 32'(overflow_step) >= 8
          || (old.lost_total && (visit.lost ^ old.lost_last))
          || (old.relocked_total && (visit.relocked ^ old.relocked_last))
          || (old.recentred_total && (visit.recentred ^ old.recentred_last))
          || (!buffer_column && 32'(old.global_count[6:0]) + 32'(global_step) >= 128)
          || (buffer_column && 32'(old.global_count[10:0]) + 32'(global_visit) >= 2048))
        $error("monitors: level-2 total of lane %0d wrapped", lane);
    end
`endif

endmodule
