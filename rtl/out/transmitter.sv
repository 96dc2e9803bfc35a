// Output link transmitter: corrects FIFO words, frames records and drives the 8b/10b gearboxes.
module transmitter
  import fla_pkg::*;
(
  input  logic             clk,             // output domain, 100.2 MHz
  input  logic             reset,
  input  logic             xoff,

  // OUTPUT FIFO
  output logic             of_rd_en,
  input  logic [71:0]      of_rd_data,
  input  logic             of_block_ready,

  // RECORD FIFO
  output logic             rf_rd_en,
  input  logic [71:0]      rf_rd_data,
  input  logic             rf_record_ready,

  // ODDRX2F words, [0] sent first
  output logic [15:0][3:0] pair_data,
  output logic [3:0]       clock_data,

  output logic             corrected,       // one pulse per corrected word
  output logic             uncorrectable
);

  localparam int STATE_BITS = 58;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RECORD = 2'd1;
  localparam logic [1:0] START = 2'd2;
  localparam logic [1:0] BODY = 2'd3;

  localparam int BODY_WORDS = 64;
  localparam int LONGEST_RUN = 255;   // non-idle words between two idles

  // SEQUENCING
  logic [STATE_BITS-1:0] state_a, state_b, state_c, state, state_next;

  tmr_register #(.WIDTH(STATE_BITS)) copy_a (
    .clk, .reset(1'b0), .next(state_next), .state_q(state_a)
  );
  tmr_register #(.WIDTH(STATE_BITS)) copy_b (
    .clk, .reset(1'b0), .next(state_next), .state_q(state_b)
  );
  tmr_register #(.WIDTH(STATE_BITS)) copy_c (
    .clk, .reset(1'b0), .next(state_next), .state_q(state_c)
  );

  vote3 #(.WIDTH(STATE_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  logic [4:0]  phase;               // one-hot, bit n in phase n
  logic [1:0]  kind_a, kind_b;      // slot decided in phase 3 and in phase 0
  logic        decode_record;       // record FIFO read two cycles ago
  logic [15:0] disparity;
  logic [6:0]  remaining;           // body words still to decide
  logic [7:0]  run;                 // non-idle words since the last idle
  logic        second_block;        // second read of this slot, output FIFO
  logic        second_record;       // second read of this slot, record FIFO
  logic        block_strobe;        // of_rd_en, decided last cycle
  logic        record_strobe;       // rf_rd_en, decided last cycle
  logic        record_early;        // record FIFO read last cycle
  logic        deciding;            // phase 3 or 0
  logic        in_body, more_body;  // remaining above zero, above one
  logic        record_room;         // a record keeps the run at 255 or less
  logic        block_room;          // so does a block record
  logic [3:0]  take;                // half word from B high, B low, A high, A low
  logic        idle_half;           // half word loaded with K28.5
  logic        marker;              // byte 0 is K27.7
  logic        start_half;          // bytes 1 and 2 of a block record start

  assign {phase, kind_a, kind_b, decode_record, disparity, remaining, run, second_block,
          second_record, block_strobe, record_strobe, record_early, deciding, in_body, more_body, record_room,
          block_room, take, idle_half, marker, start_half} = state;

  // SLOT DECISION
  // The run and body compares are registered flags. Both counts change only
  // in a deciding phase, and the next deciding phase is at least two cycles
  // later, so the flags are current whenever they are used.
  logic [1:0] slot_kind;
  logic       first_block, first_record, block_read, record_read;

  always_comb begin
    slot_kind = IDLE;
    if (in_body)
      slot_kind = BODY;
    else if (xoff)
      slot_kind = IDLE;
    else if (rf_record_ready && record_room)
      slot_kind = RECORD;
    else if (of_block_ready && block_room)
      slot_kind = START;
  end

  // Block words are read one slot ahead, so the start slot reads the first
  // pair and the last body slot reads nothing.
  assign first_block = deciding & ((slot_kind == START) | ((slot_kind == BODY) & more_body));
  assign first_record = deciding & (slot_kind == RECORD);

  // The read strobes are registered, so the FIFO pointers never wait on this
  // decision. Slots are decided one cycle ahead of the FIFO reads to keep the
  // data in the same phases.
  assign block_read = ~reset & (first_block | second_block);
  assign record_read = ~reset & (first_record | second_record);

  assign of_rd_en = ~reset & block_strobe;
  assign rf_rd_en = ~reset & record_strobe;

  // NEXT STATE
  logic [7:0] rd_encoded;           // running disparity after the encoders

  always_comb begin
    logic [4:0]  phase_next;
    logic [1:0]  kind_a_next, kind_b_next;
    logic [6:0]  remaining_next;
    logic [7:0]  run_next;
    logic [15:0] disparity_next;
    logic [3:0]  take_next;
    logic        idle_next, marker_next, start_next;

    phase_next = {phase[3:0], phase[4]};
    kind_a_next = kind_a;
    kind_b_next = kind_b;
    remaining_next = remaining;
    run_next = run;

    if (deciding) begin
      if (phase[3])
        kind_a_next = slot_kind;
      else
        kind_b_next = slot_kind;

      if (slot_kind == START)
        remaining_next = 7'(BODY_WORDS);
      else if (slot_kind == BODY)
        remaining_next = remaining - 7'd1;

      run_next = (slot_kind == IDLE) ? 8'd0 : run + 8'd1;
    end

    disparity_next = disparity;
    if (phase[0] || phase[2])
      disparity_next[7:0] = rd_encoded;
    if (phase[1] || phase[3])
      disparity_next[15:8] = rd_encoded;

    if (reset) begin
      phase_next = 5'b00001;
      kind_a_next = IDLE;
      kind_b_next = IDLE;
      remaining_next = '0;
      run_next = '0;
      disparity_next = '0;
    end

    // The half word selects are decoded a cycle ahead, in phase 3 for slot A
    // and in phase 0 for slot B, from the kind decided a frame earlier, in the
    // same cycle that the slot's next kind is written. The high half takes
    // the low half's selects one cycle later for that reason.
    take_next = '0;
    idle_next = 1'b0;
    marker_next = 1'b0;
    start_next = 1'b0;
    if (phase[3]) begin
      take_next = {1'b0, kind_a == BODY, 1'b0, kind_a == RECORD};
      idle_next = (kind_a == IDLE);
      marker_next = (kind_a == RECORD) || (kind_a == START);
      start_next = (kind_a == START);
    end
    if (phase[0]) begin
      take_next = {1'b0, kind_b == RECORD, 1'b0, kind_b == BODY};
      idle_next = (kind_b == IDLE);
      marker_next = (kind_b == RECORD) || (kind_b == START);
      start_next = (kind_b == START);
    end
    if (phase[4] || phase[1]) begin
      take_next = {take[2], 1'b0, take[0], 1'b0};
      idle_next = idle_half;
    end
    if (reset) begin
      take_next = '0;
      idle_next = 1'b1;
      marker_next = 1'b0;
      start_next = 1'b0;
    end

    state_next = {phase_next, kind_a_next, kind_b_next, record_early, disparity_next,
                  remaining_next, run_next, first_block & ~reset, first_record & ~reset,
                  block_read, record_read, rf_rd_en, phase_next[3] || phase_next[0],
                  ~reset & (remaining != '0), ~reset & (remaining > 7'd1),
                  reset || run <= 8'(LONGEST_RUN - 1),
                  reset || run <= 8'(LONGEST_RUN - 1 - BODY_WORDS), take_next, idle_next, marker_next,
                  start_next};
  end

  // CORRECTION
  // The SECDED decode is split around a register, syndrome before and
  // correction after, because the whole decoder does not fit in one cycle.
  // The syndrome and parity are registered as four partial sums, one per
  // 18-bit quarter of the word, and added after the register, which keeps
  // the FIFO select and the parity tree of 72 bits apart. Positions follow
  // the specification's SECDED word layout.
  logic [71:0]     read_word;
  logic [3:0][7:0] read_partial, partial;   // {parity, syndrome} per quarter
  logic [6:0]      syndrome;
  logic [63:0]     word, decoded;
  logic            parity_bad, decoded_corrected, decoded_uncorrectable;

  assign read_word = decode_record ? rf_rd_data : of_rd_data;

  always_comb begin
    int index;
    index = 0;
    read_partial = '0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (read_word[index])
          read_partial[index / 18] ^= {1'b1, 7'(position)};
        index++;
      end
    end
    for (int check = 0; check < 7; check++)
      if (read_word[64 + check])
        read_partial[3] ^= {1'b1, 7'(1 << check)};
    if (read_word[71])
      read_partial[3] ^= 8'h80;
  end

  always_ff @(posedge clk) begin
    word <= read_word[63:0];
    partial <= read_partial;
  end

  assign {parity_bad, syndrome} = partial[0] ^ partial[1] ^ partial[2] ^ partial[3];

  always_comb begin
    int index;
    index = 0;
    decoded = word;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (parity_bad && syndrome == 7'(position))
          decoded[index] = ~word[index];
        index++;
      end
    end
  end

  assign decoded_corrected = parity_bad && syndrome < 7'd72;
  assign decoded_uncorrectable = (!parity_bad && syndrome != '0) || (parity_bad && syndrome >= 7'd72);

  // Words that were not read decode to garbage, so the flags count only read cycles.
  logic [2:0] read_pipe;

  always_ff @(posedge clk) begin
    read_pipe <= {read_pipe[1:0], of_rd_en | rf_rd_en};
    corrected <= read_pipe[2] & decoded_corrected;
    uncorrectable <= read_pipe[2] & decoded_uncorrectable;
    if (reset) begin
      read_pipe <= '0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end
  end

  // SLOT BUFFERS
  // Slot A reads land in phases 2 and 3, slot B reads in phases 4 and 0.
  logic [63:0] buffer_a_low, buffer_a_high, buffer_b_low, buffer_b_high;

  always_ff @(posedge clk) begin
    if (phase[2])
      buffer_a_low <= decoded;
    if (phase[3])
      buffer_a_high <= decoded;
    if (phase[4])
      buffer_b_low <= decoded;
    if (phase[0])
      buffer_b_high <= decoded;
  end

  // HALF WORD
  // One half of a link word is encoded per cycle: slot A's low and high
  // halves in phases 0 and 1, slot B's in phases 2 and 3. A record takes its
  // half from its own slot buffer and a body word from the other one, so each
  // bit is an AND-OR of the four buffer halves. An idle half is loaded
  // through the register's set and reset, as at reset, which keeps its
  // pattern out of the data path.
  logic [63:0] half, half_next;
  logic        half_k_first, half_k_rest;   // control flag of byte 0, of bytes 1 to 7

  always_comb begin
    half_next = (buffer_a_low & {64{take[0]}}) | (buffer_a_high & {64{take[1]}})
                | (buffer_b_low & {64{take[2]}}) | (buffer_b_high & {64{take[3]}});
    if (marker)
      half_next[7:0] = K27_7;
    if (start_half)
      half_next[23:8] = {8'd64, RECORD_BLOCK};
  end

  always_ff @(posedge clk) begin
    if (reset || idle_half) begin
      half <= {8{K28_5}};
      half_k_first <= 1'b1;
      half_k_rest <= 1'b1;
    end else begin
      half <= half_next;
      half_k_first <= marker;
      half_k_rest <= 1'b0;
    end
  end

  // ENCODERS
  // Encoder n codes pair n in phases 0 and 2 and pair n + 8 in phases 1 and
  // 3, each from the running disparity that the pair's last character left.
  logic        upper_pairs;
  logic [7:0]  half_k;
  logic [7:0][9:0] code;

  assign upper_pairs = phase[1] || phase[3];
  assign half_k = {{7{half_k_rest}}, half_k_first};

  for (genvar number = 0; number < 8; number++) begin : encoders
    encode_8b10b_table encoder (
      .data(half[8*number +: 8]), .k(half_k[number]),
      .rd_in(upper_pairs ? disparity[number + 8] : disparity[number]), .code(code[number]),
      .rd_out(rd_encoded[number])
    );
  end

  // Slot A's characters are held from phases 0 and 1, slot B's from phases 2
  // and 3, until the gearbox has sent them. Both are cleared in reset so that
  // the gearbox sends zeros until its first slot A character after reset.
  logic [15:0][9:0] code_a, code_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      code_a <= '0;
      code_b <= '0;
    end else begin
      if (phase[0])
        code_a[7:0] <= code;
      if (phase[1])
        code_a[15:8] <= code;
      if (phase[2])
        code_b[7:0] <= code;
      if (phase[3])
        code_b[15:8] <= code;
    end
  end

  // GEARBOX
  // Two characters per pair every five cycles, four bits per cycle, bit 9 of
  // slot A's character first.
  for (genvar pair = 0; pair < 16; pair++) begin : gearboxes
    logic [9:0] first, second;
    logic [3:0] nibble;

    assign first = code_a[pair];
    assign second = code_b[pair];

    always_ff @(posedge clk) begin
      if (reset)
        nibble <= '0;
      else
        nibble <= ({4{phase[3]}} & {first[6], first[7], first[8], first[9]})
                  | ({4{phase[4]}} & {first[2], first[3], first[4], first[5]})
                  | ({4{phase[0]}} & {second[8], second[9], first[0], first[1]})
                  | ({4{phase[1]}} & {second[4], second[5], second[6], second[7]})
                  | ({4{phase[2]}} & {second[0], second[1], second[2], second[3]});
    end

    assign pair_data[pair] = nibble;
  end

  assign clock_data = 4'b0101;

endmodule
