// Return link receiver: 4x oversampled 8b/10b with phase picking, pause control and register commands.
module return_receiver (
  input  logic        clk,            // output domain, 100.2 MHz
  input  logic        reset,
  input  logic [3:0]  iddr_q,         // q[0] received first

  output logic        xoff,

  // command to the core, held until the core acknowledges it
  output logic        cmd_toggle,
  output logic        cmd_present,
  output logic [7:0]  cmd_opcode,
  output logic [7:0]  cmd_tag,
  output logic [15:0] cmd_address,
  output logic [31:0] cmd_data,
  output logic [7:0]  cmd_dropped,         // commands dropped before this one
  output logic [7:0]  cmd_first_dropped,   // tag of the first of them
  output logic [7:0]  cmd_errors,          // command errors before this one
  input  logic        cmd_acknowledge      // core domain
);

  localparam int STATE_BITS = 71;

  // SEQUENCING
  logic [STATE_BITS-1:0] state, state_next;
  logic        last_sample;
  logic [3:0]  commas;
  logic [7:0]  char_data;
  logic        char_k, char_rd, char_bad, crc_match;
  logic        take_char, take_shifted, store_byte, command_done;
  logic        acknowledge;
  logic [7:0][7:0] bytes;

  return_receiver_next sequencer (
    .reset, .iddr_q, .last_sample, .commas, .char_data, .char_k, .char_rd, .char_bad, .crc_match,
    .tag(bytes[1]), .acknowledge, .state, .state_next, .take_char, .take_shifted, .store_byte,
    .command_done
  );

  // ACKNOWLEDGE, one synchroniser per copy
  logic [2:0] acknowledge_copy;

  sync_bit sync_a (.clk, .d(cmd_acknowledge), .q(acknowledge_copy[0]));
  sync_bit sync_b (.clk, .d(cmd_acknowledge), .q(acknowledge_copy[1]));
  sync_bit sync_c (.clk, .d(cmd_acknowledge), .q(acknowledge_copy[2]));

  assign acknowledge = fla_pkg::vote3_bit(acknowledge_copy[0], acknowledge_copy[1],
                                          acknowledge_copy[2]);

  // COPIES
  // The command toggle is never reset, so that an output reset cannot look
  // like a new command, and the copies start from configuration at zero.
  logic [STATE_BITS-1:0] state_a, state_b, state_c;

  tmr_register #(.WIDTH(STATE_BITS), .INIT('0)) copy_a (
    .clk, .reset(1'b0), .next(state_next), .state_q(state_a)
  );
  tmr_register #(.WIDTH(STATE_BITS), .INIT('0)) copy_b (
    .clk, .reset(1'b0), .next(state_next), .state_q(state_b)
  );
  tmr_register #(.WIDTH(STATE_BITS), .INIT('0)) copy_c (
    .clk, .reset(1'b0), .next(state_next), .state_q(state_c)
  );

  vote3 #(.WIDTH(STATE_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  logic [7:0] dropped, dropped_tag, errors;
  logic [1:0] phase;
  logic       late, early, rd;
  logic [3:0] index;

  assign {dropped, dropped_tag, errors, phase, late, early, rd, index, xoff, cmd_present} =
    state[STATE_BITS-1 -: 35];
  assign cmd_toggle = state[0];

  // SAMPLES
  // A phase step across the word boundary takes no bit, or the previous
  // cycle's last sample as well.
  logic [10:0] window, shifted, window_delayed;

  always_comb begin
    if (late)
      shifted = window;
    else if (early)
      shifted = {window[8:0], last_sample, iddr_q[phase]};
    else
      shifted = {window[9:0], iddr_q[phase]};
  end

  // COMMA COMPARE
  // The compare works on the registered window and the control copies see its
  // result one cycle later, together with the delayed window.
  localparam logic [9:0] COMMA_MINUS = 10'b0011111010;
  localparam logic [9:0] COMMA_PLUS = 10'b1100000101;

  logic [9:0] char_code, decoder_code;

  // No reset reaches the phase picker, so its first sample starts at zero
  // rather than unknown.
  initial last_sample = 1'b0;

  always_ff @(posedge clk) begin
    last_sample <= iddr_q[3];
    window <= shifted;
    window_delayed <= window;
    commas <= {window[10:1] == COMMA_PLUS, window[10:1] == COMMA_MINUS,
               window[9:0] == COMMA_PLUS, window[9:0] == COMMA_MINUS};
    if (take_char)
      char_code <= take_shifted ? window_delayed[10:1] : window_delayed[9:0];
    decoder_code <= char_code;
  end

  // DECODE
  // Synthesis folds the register in front of the decoder tables into them, so
  // the decoder gets a plain register of its own after the character select.
  logic [7:0] decoded_data;
  logic       decoded_k, decoded_rd, code_error, disparity_error;

  decode_8b10b decoder (
    .code(decoder_code), .rd_in(rd), .data(decoded_data), .k(decoded_k), .rd_out(decoded_rd),
    .code_error, .disparity_error
  );

  always_ff @(posedge clk) begin
    char_data <= decoded_data;
    char_k <= decoded_k;
    char_rd <= decoded_rd;
    char_bad <= code_error | disparity_error;
  end

  // COMMAND BYTES
  // CRC-8, x^8 + x^2 + x + 1, over opcode to the last data byte, bit 7 first.
  logic [7:0] crc, crc_next;

  always_comb begin
    crc_next = crc ^ char_data;
    for (int step = 0; step < 8; step++)
      crc_next = crc_next[7] ? ((crc_next << 1) ^ 8'h07) : (crc_next << 1);
  end

  assign crc_match = (char_data == crc);

  always_ff @(posedge clk) begin
    if (store_byte && index != 4'd8) begin
      bytes[index[2:0]] <= char_data;
      crc <= (index == 4'd0) ? crc_next_from_zero(char_data) : crc_next;
    end

    if (command_done) begin
      cmd_opcode <= bytes[0];
      cmd_tag <= bytes[1];
      cmd_address <= {bytes[3], bytes[2]};
      cmd_data <= {bytes[7], bytes[6], bytes[5], bytes[4]};
      cmd_dropped <= dropped;
      cmd_first_dropped <= dropped_tag;
      cmd_errors <= errors;
    end
  end

  function automatic logic [7:0] crc_next_from_zero(input logic [7:0] value);
    logic [7:0] result;
    result = value;
    for (int step = 0; step < 8; step++)
      result = result[7] ? ((result << 1) ^ 8'h07) : (result << 1);
    return result;
  endfunction

endmodule
