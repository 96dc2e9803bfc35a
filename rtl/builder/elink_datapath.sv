// Bit window, comma search, character cut and 8b/10b decode shared by the elink decoders of two lanes.
module elink_datapath
  import builder_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  // FROM EACH LANE
  input  logic [1:0]       dp_load,
  input  logic [1:0][18:0] dp_bits,
  input  logic [1:0][1:0]  dp_load_slot,
  input  logic [1:0]       dp_load_stale,
  input  logic [1:0]       dp_search,
  input  logic [1:0]       dp_decode,
  input  logic [1:0][1:0]  dp_slot,
  input  logic [1:0]       dp_stale,
  input  logic [1:0]       dp_decoded,
  input  logic [1:0]       dp_searched,

  // TO BOTH LANES
  output logic            dp_turn,
  output logic            dp_aligned,
  output logic            dp_comma,
  output logic            dp_loss,
  output logic [9:0]      dp_character        // byte, K flag, error
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [8:0] COMMA_CHANGES  = 9'b010000111;   // bit changes along either comma

  // PAIR PARITY
  // In a cycle with turn = t, lane t searches and takes its result, and the
  // other lane loads and decodes.
  logic turn, turn_a, turn_b, turn_c;
  logic front;                        // lane that loads and decodes
  logic back;                         // lane that searches and takes a result

  tmr_register #(.WIDTH(1)) turn_copy_a (.clk, .reset, .next(!turn), .state_q(turn_a));
  tmr_register #(.WIDTH(1)) turn_copy_b (.clk, .reset, .next(!turn), .state_q(turn_b));
  tmr_register #(.WIDTH(1)) turn_copy_c (.clk, .reset, .next(!turn), .state_q(turn_c));

  vote3 #(.WIDTH(1)) turn_voter (.a(turn_a), .b(turn_b), .c(turn_c), .q(turn));

  assign dp_turn = turn;
  assign front   = !turn;
  assign back    = turn;

  // ELINK ALIGNMENT
  // Lane j holds entries 4j to 4j + 3. The front lane reads the phase at its
  // load slot and the alignment at its decode slot, and the back lane writes
  // both with its result, so a read never meets the write of its own word.
  logic [2:0]  load_address;
  logic [2:0]  decode_address;
  logic [2:0]  result_address;
  logic [3:0]  phase_write_data, phase_a, phase_b, phase_c, phase_read;
  logic [3:0]  load_phase;
  logic        phase_write;
  alignment_t  alignment_write_data, alignment_a, alignment_b, alignment_c, alignment_read;
  logic        alignment_write;
  logic        decode_aligned;
  logic        decode_unaligned;
  logic        result_decoded;
  logic        result_loss;

  assign load_address   = {front, dp_load_slot[front]};
  assign decode_address = {front, dp_slot[front]};
  assign result_address = {back, dp_slot[back]};

  tmr_memory #(.WIDTH(4), .DEPTH(8)) phase_copy_a (
    .clk, .write(phase_write), .write_address(result_address), .write_data(phase_write_data),
    .read_address(load_address), .read_data(phase_a));
  tmr_memory #(.WIDTH(4), .DEPTH(8)) phase_copy_b (
    .clk, .write(phase_write), .write_address(result_address), .write_data(phase_write_data),
    .read_address(load_address), .read_data(phase_b));
  tmr_memory #(.WIDTH(4), .DEPTH(8)) phase_copy_c (
    .clk, .write(phase_write), .write_address(result_address), .write_data(phase_write_data),
    .read_address(load_address), .read_data(phase_c));

  tmr_memory #(.WIDTH(4), .DEPTH(8)) alignment_copy_a (
    .clk, .write(alignment_write), .write_address(result_address),
    .write_data(alignment_write_data), .read_address(decode_address), .read_data(alignment_a));
  tmr_memory #(.WIDTH(4), .DEPTH(8)) alignment_copy_b (
    .clk, .write(alignment_write), .write_address(result_address),
    .write_data(alignment_write_data), .read_address(decode_address), .read_data(alignment_b));
  tmr_memory #(.WIDTH(4), .DEPTH(8)) alignment_copy_c (
    .clk, .write(alignment_write), .write_address(result_address),
    .write_data(alignment_write_data), .read_address(decode_address), .read_data(alignment_c));

  vote3 #(.WIDTH(4)) phase_voter (.a(phase_a), .b(phase_b), .c(phase_c), .q(phase_read));
  vote3 #(.WIDTH(4)) alignment_voter (.a(alignment_a), .b(alignment_b), .c(alignment_c),
                                      .q(alignment_read));

  assign load_phase       = dp_load_stale[front] ? 4'd9 : phase_read;
  assign decode_aligned   = alignment_read.aligned && !dp_stale[front];
  assign decode_unaligned = dp_decode[front] && !decode_aligned;
  assign dp_aligned       = decode_aligned;

  // RESULT
  // Every decode writes in its result cycle, an unaligned one the comma phase
  // (zero without a comma) and the comma's alignment and disparity. The
  // violation count was read by the decode and carried here. The fourth
  // violation wraps it to zero as it drops the alignment.
  logic       result_searched;
  logic [1:0] count_q;
  logic       comma_found_r;
  logic [3:0] comma_phase_r;
  logic       comma_negative_r;
  logic       code_error_q;
  logic       rd_out_q;

  assign result_decoded  = dp_decoded[back];
  assign result_searched = dp_searched[back];
  assign result_loss     = result_decoded && code_error_q && count_q == 2'd3;
  assign dp_loss         = result_loss;

  always_comb begin
    phase_write          = result_searched;
    phase_write_data     = comma_phase_r;
    alignment_write      = result_searched || result_decoded;
    alignment_write_data = {comma_found_r, comma_negative_r, 2'd0};
    if (result_decoded)
      alignment_write_data = {!result_loss, rd_out_q, code_error_q ? count_q + 2'd1 : 2'd0};
  end

  // BIT WINDOW
  // The decode of this cycle may be of the loading slot and move its phase.
  logic [18:0] window;
  logic [3:0]  window_phase;
  logic [3:0]  comma_phase_q;         // of the decoding step

  always_ff @(posedge clk) begin
    if (dp_load[front]) begin
      window       <= dp_bits[front];
      window_phase <= (decode_unaligned && dp_slot[front] == dp_load_slot[front]) ? comma_phase_q
                                                                                 : load_phase;
    end
  end

  // COMMA SEARCH
  // Candidate q starts at bit 18 - q of the window, and an unaligned elink
  // takes the first comma at or after its search floor. Both commas have the
  // same bit changes, so a candidate is compared on those, and window bit 9,
  // which is bit q of candidate q, gives the sign. Two commas can only meet
  // at positions 0 and 9, with the same sign, so position 9 gives way to 0.
  logic [9:0]  comma_hit;
  logic        comma_found, comma_found_q;
  logic [3:0]  comma_phase;
  logic        comma_negative, comma_negative_q;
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
  logic [9:0]  code_q;

  assign by_eight = window_phase[3] ? {window[10:0], 6'b0} : window[18:2];
  assign by_four  = window_phase[2] ? by_eight[12:0] : by_eight[16:4];
  assign by_two   = window_phase[1] ? by_four[10:0] : by_four[12:2];
  assign by_one   = window_phase[0] ? by_two[9:0] : by_two[10:1];

  always_ff @(posedge clk) begin
    if (dp_search[back]) begin
      code_q           <= by_one;
      comma_found_q    <= comma_found;
      comma_phase_q    <= comma_phase;
      comma_negative_q <= comma_negative;
    end
  end

  assign dp_comma = comma_found_q;

  // CHARACTER DECODE
  logic [7:0] decoded_byte;
  logic       decoded_k;
  logic       rd_out;
  logic       code_error;
  logic       disparity_error;
  logic [7:0] char_byte_q;
  logic       char_k_q;
  logic       char_error_q;

  decode_8b10b decoder (.code(code_q), .rd_in(alignment_read.disparity), .data(decoded_byte),
                        .k(decoded_k), .rd_out, .code_error, .disparity_error);

  always_ff @(posedge clk) begin
    if (dp_decode[front]) begin
      char_byte_q      <= decoded_byte;
      char_k_q         <= decoded_k;
      code_error_q     <= code_error;
      char_error_q     <= code_error || disparity_error;
      rd_out_q         <= rd_out;
      count_q          <= alignment_read.violations;
      comma_found_r    <= comma_found_q;
      comma_phase_r    <= comma_phase_q;
      comma_negative_r <= comma_negative_q;
    end
  end

  assign dp_character = {char_byte_q, char_k_q, char_error_q};

endmodule
