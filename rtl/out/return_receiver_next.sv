// Return receiver sequencing: phase picker, comma alignment and command parser.
module return_receiver_next
  import fla_pkg::*;
#(
  localparam int STATE_BITS = 71
) (
  input  logic                  reset,
  input  logic [3:0]            iddr_q,
  input  logic                  last_sample,    // iddr_q[3] of the previous cycle

  // comma compare on the delayed window, {high plus, high minus, low plus, low minus}
  input  logic [3:0]            commas,

  // decoded character, three cycles after it is taken
  input  logic [7:0]            char_data,
  input  logic                  char_k,
  input  logic                  char_rd,
  input  logic                  char_bad,       // code violation or disparity error
  input  logic                  crc_match,
  input  logic [7:0]            tag,            // of the command being parsed
  input  logic                  acknowledge,    // synchronised from the core, voted

  input  logic [STATE_BITS-1:0] state,          // voted
  output logic [STATE_BITS-1:0] state_next,

  output logic                  take_char,      // delayed window holds a character
  output logic                  take_shifted,   // the character sits one bit higher
  output logic                  store_byte,     // command byte in char_data
  output logic                  command_done    // CRC byte matched, command passed on
);

  // STATE
  // The fields the parent reads come first, and the command toggle last.
  logic [7:0]  dropped;          // commands dropped since the last one passed on
  logic [7:0]  dropped_tag;      // the first of them
  logic [7:0]  errors;           // command errors since the last one passed on
  logic [1:0]  phase;
  logic        late, early;      // this cycle takes no bit, or two
  logic        rd;
  logic [3:0]  index;
  logic        xoff;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        present;          // out of reset, read by the core only
  /* verilator lint_on UNUSEDSIGNAL */
  logic        toggle;
  logic [15:0] edges;            // transitions seen at each sample position, 4 bits each
  logic        decided;          // a count reached 15 last cycle
  logic        step_up, step_down;
  logic [1:0]  taken_1, taken_2; // bits taken one and two cycles ago
  logic        aligned;
  logic [3:0]  count;            // bits of the current character
  logic [1:0]  bad_run;
  logic        char_pending;     // a character is in the select register
  logic        code_pending;     // a character is in the decoder
  logic        decode_pending;   // a decoded character is registered
  logic        in_command;
  logic        ending;           // a command's CRC byte matched last cycle

  assign {dropped, dropped_tag, errors, phase, late, early, rd, index, xoff, present, edges, decided,
          step_up, step_down, taken_1, taken_2, aligned, count, bad_run, char_pending, code_pending,
          decode_pending, in_command, ending, toggle} = state;

  // PHASE PICKER
  // The sample point moves toward the position opposite the busiest edge. The
  // choice is registered and applied one cycle later to keep the counter
  // compare apart from the phase update.
  logic [3:0]      transitions, at_top;
  logic [3:0][3:0] counters;
  logic [1:0]      busiest, target;
  logic            move_up, move_down;

  assign transitions = {iddr_q[3] ^ iddr_q[2], iddr_q[2] ^ iddr_q[1], iddr_q[1] ^ iddr_q[0],
                        iddr_q[0] ^ last_sample};
  assign counters = edges;

  for (genvar position = 0; position < 4; position++) begin : tops
    assign at_top[position] = (counters[position] == 4'hF);
  end

  // The first count at 15 is the busiest, because no count can be higher.
  always_comb begin
    busiest = 2'd3;
    for (int position = 2; position >= 0; position--)
      if (at_top[position])
        busiest = 2'(position);
  end

  assign target = busiest + 2'd2;
  assign move_up = (target == phase + 2'd1) | (target == phase + 2'd2);
  assign move_down = (target == phase - 2'd1);

  // ALIGNMENT
  // The window, comma flags and bit count here all describe the same cycle,
  // two cycles back.
  logic       comma_low, comma_high;
  logic [4:0] count_sum;

  assign comma_low = commas[0] | commas[1];
  assign comma_high = (taken_2 == 2'd2) & (commas[2] | commas[3]);
  assign count_sum = 5'(count) + 5'(taken_2);

  always_comb begin
    take_char = 1'b0;
    take_shifted = 1'b0;
    if (!aligned) begin
      take_char = comma_low | comma_high;
      take_shifted = ~comma_low & comma_high;
    end else if (count_sum >= 5'd10) begin
      take_char = 1'b1;
      take_shifted = (count_sum == 5'd11);
    end
  end

  // PARSER
  logic is_start, is_xoff, is_xon, command_end, waiting, crc_failed, command_dropped;

  assign is_start = char_k & (char_data == K27_7);
  assign is_xoff = char_k & (char_data == K28_4);
  assign is_xon = char_k & (char_data == K28_6);

  assign store_byte = decode_pending & in_command & ~char_bad & ~char_k;
  assign command_end = store_byte & (index == 4'd8) & crc_match & ~reset;
  assign crc_failed = store_byte & (index == 4'd8) & ~crc_match;

  // HANDOVER
  // The held fields stay still from one toggle until the core acknowledges
  // it, so a command that ends in that time is dropped whole. The end of a
  // command is registered first to keep the CRC compare out of the count
  // and toggle logic. The next character is at least nine cycles away.
  assign waiting = toggle ^ acknowledge;
  assign command_done = ending & ~waiting & ~reset;
  assign command_dropped = ending & waiting;

  // COUNTS PASSED ON
  // A command is damaged when anything but XOFF or XON breaks it before a
  // good CRC byte. Both counts go out with the next command passed on.
  logic damaged;

  assign damaged = crc_failed
                   | (decode_pending & in_command & (char_bad | (char_k & ~is_xoff & ~is_xon)));

  // NEXT STATE
  always_comb begin
    logic [1:0]      phase_next;
    logic [3:0][3:0] counters_next;
    logic            late_next, early_next, decided_next, up_next, down_next;
    logic            aligned_next, rd_next, in_command_next, xoff_next, toggle_next;
    logic [3:0]      count_next, index_next;
    logic [1:0]      bad_next, taken_next;
    logic [7:0]      dropped_next, dropped_tag_next, errors_next;

    // phase picker
    phase_next = phase;
    late_next = 1'b0;
    early_next = 1'b0;
    for (int position = 0; position < 4; position++)
      counters_next[position] = counters[position] + 4'(transitions[position]);
    decided_next = (at_top != '0) & ~decided;
    up_next = decided_next & move_up;
    down_next = decided_next & move_down;
    if (decided) begin
      counters_next = '0;
      if (step_up) begin
        phase_next = phase + 2'd1;
        late_next = (phase == 2'd3);
      end else if (step_down) begin
        phase_next = phase - 2'd1;
        early_next = (phase == 2'd0);
      end
    end
    taken_next = late ? 2'd0 : (early ? 2'd2 : 2'd1);

    // character boundary
    aligned_next = aligned | take_char;
    count_next = aligned ? 4'(count_sum) : count;
    if (take_char)
      count_next = take_shifted ? 4'd1 : 4'd0;
    else if (!aligned)
      count_next = 4'd0;

    // decoded character
    rd_next = rd;
    bad_next = bad_run;
    in_command_next = in_command;
    index_next = index;
    xoff_next = xoff;
    toggle_next = toggle;
    if (command_done)
      toggle_next = ~toggle;
    if (decode_pending) begin
      rd_next = char_rd;
      bad_next = char_bad ? ((bad_run == 2'd3) ? 2'd3 : bad_run + 2'd1) : 2'd0;
      if (char_bad && bad_run == 2'd3) begin
        aligned_next = 1'b0;
        bad_next = 2'd0;
      end

      if (is_xoff)
        xoff_next = 1'b1;
      else if (is_xon)
        xoff_next = 1'b0;
      else if (is_start) begin
        in_command_next = 1'b1;
        index_next = 4'd0;
      end else if (char_bad || char_k) begin
        in_command_next = 1'b0;
      end else if (in_command) begin
        index_next = index + 4'd1;
        if (index == 4'd8)
          in_command_next = 1'b0;
      end
    end

    // counts passed on
    dropped_next = dropped;
    dropped_tag_next = dropped_tag;
    errors_next = errors;
    if (command_done) begin
      dropped_next = '0;
      dropped_tag_next = '0;
      errors_next = '0;
    end
    if (command_dropped && dropped != 8'hFF)
      dropped_next = dropped + 8'd1;
    if (command_dropped && dropped == 8'd0)
      dropped_tag_next = tag;
    if (damaged && errors != 8'hFF)
      errors_next = errors + 8'd1;

    // The first comma sets the disparity its code group was sent in.
    if (take_char && !aligned)
      rd_next = take_shifted ? commas[3] : commas[1];

    // The phase picker and the bit counts run through the reset, because the
    // samples, window and comma flags that they describe keep coming. The
    // sampling phase is then settled when the reset ends.
    if (reset) begin
      aligned_next = 1'b0;
      count_next = 4'd0;
      bad_next = 2'd0;
      rd_next = 1'b0;
      in_command_next = 1'b0;
      index_next = 4'd0;
      xoff_next = 1'b0;
      dropped_next = '0;
      dropped_tag_next = '0;
      errors_next = '0;
    end

    state_next = {dropped_next, dropped_tag_next, errors_next, phase_next, late_next, early_next,
                  rd_next, index_next, xoff_next, ~reset, counters_next, decided_next, up_next, down_next, taken_next,
                  taken_1, aligned_next, count_next, bad_next,
                  take_char & ~reset, char_pending & ~reset, code_pending & ~reset,
                  in_command_next, command_end, toggle_next};
  end

endmodule
