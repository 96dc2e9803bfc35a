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

  localparam int STATE_BITS = 54;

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

  logic [2:0]  phase;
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
  logic        from_a, from_b;      // link word bytes from slot buffer A, B
  logic        idle_word, start_word, body_word;

  assign {phase, kind_a, kind_b, decode_record, disparity, remaining, run, second_block,
          second_record, block_strobe, record_strobe, record_early, deciding, in_body, more_body, record_room,
          block_room, from_a, from_b, idle_word, start_word, body_word} = state;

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
  logic [15:0] rd_encoded;          // running disparity after the encoders

  always_comb begin
    logic [2:0]  phase_next;
    logic [1:0]  kind_a_next, kind_b_next;
    logic [6:0]  remaining_next;
    logic [7:0]  run_next;
    logic [15:0] disparity_next;
    logic [4:0]  word_select;       // from_a, from_b, idle, start, body

    phase_next = (phase == 3'd4) ? 3'd0 : phase + 3'd1;
    kind_a_next = kind_a;
    kind_b_next = kind_b;
    remaining_next = remaining;
    run_next = run;

    if (deciding) begin
      if (phase == 3'd3)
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
    if (phase == 3'd1 || phase == 3'd3)
      disparity_next = rd_encoded;

    if (reset) begin
      phase_next = 3'd0;
      kind_a_next = IDLE;
      kind_b_next = IDLE;
      remaining_next = '0;
      run_next = '0;
      disparity_next = '0;
    end

    // The word selects are decoded a cycle ahead of assembly, in phase 3 for
    // slot A and in phase 0 for slot B, and set only for the assembling cycle.
    // The decode reads the kind decided a frame earlier in the same cycle that
    // the slot's next kind is written.
    word_select = '0;
    if (phase == 3'd3 && !reset)
      word_select = {kind_a == RECORD, kind_a == BODY, kind_a == IDLE, kind_a == START,
                     kind_a == BODY};
    else if (phase == 3'd0 && !reset)
      word_select = {kind_b == BODY, kind_b == RECORD, kind_b == IDLE, kind_b == START,
                     kind_b == BODY};

    state_next = {phase_next, kind_a_next, kind_b_next, record_early, disparity_next,
                  remaining_next, run_next, first_block & ~reset, first_record & ~reset,
                  block_read, record_read, rf_rd_en, (phase_next == 3'd3) || (phase_next == 3'd0),
                  ~reset & (remaining != '0), ~reset & (remaining > 7'd1),
                  reset || run <= 8'(LONGEST_RUN - 1),
                  reset || run <= 8'(LONGEST_RUN - 1 - BODY_WORDS), word_select};
  end

  // CORRECTION
  // The SECDED decode is split around a register, syndrome before and
  // correction after, because the whole decoder does not fit in one cycle.
  // Positions follow the specification's SECDED word layout.
  logic [71:0] read_word;
  logic [6:0]  read_syndrome, syndrome;
  logic [63:0] word, decoded;
  logic        parity_bad, decoded_corrected, decoded_uncorrectable;

  assign read_word = decode_record ? rf_rd_data : of_rd_data;

  always_comb begin
    int index;
    index = 0;
    read_syndrome = '0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (read_word[index])
          read_syndrome ^= 7'(position);
        index++;
      end
    end
    for (int check = 0; check < 7; check++)
      if (read_word[64 + check])
        read_syndrome ^= 7'(1 << check);
  end

  always_ff @(posedge clk) begin
    word <= read_word[63:0];
    syndrome <= read_syndrome;
    parity_bad <= ^read_word;
  end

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
    case (phase)
      3'd2: buffer_a_low <= decoded;
      3'd3: buffer_a_high <= decoded;
      3'd4: buffer_b_low <= decoded;
      3'd0: buffer_b_high <= decoded;
      default: ;
    endcase
  end

  // LINK WORD
  // Bytes 1 to 15 come from one slot buffer, the own slot for a record and
  // the other slot for a body word, so each bit is an AND-OR of the two
  // buffers. An idle word is loaded through the register's set and reset,
  // as at reset, which keeps its pattern out of the data path.
  logic         assembling;
  logic [127:8] bytes_a, bytes_b;
  logic [127:0] bytes_next;
  logic [15:0]  k_next;
  logic [127:0] word_bytes;
  logic [15:0]  word_k;

  assign assembling = (phase == 3'd4) || (phase == 3'd1);
  assign bytes_a = {buffer_a_high, buffer_a_low[63:8]};
  assign bytes_b = {buffer_b_high, buffer_b_low[63:8]};

  always_comb begin
    bytes_next[127:8] = (bytes_a & {120{from_a}}) | (bytes_b & {120{from_b}});
    bytes_next[7:0] = K27_7;
    k_next = 16'h0001;
    if (start_word)
      bytes_next[23:8] = {8'd64, RECORD_BLOCK};
    if (body_word) begin
      bytes_next[7:0] = (buffer_a_low[7:0] & {8{from_a}}) | (buffer_b_low[7:0] & {8{from_b}});
      k_next = 16'h0000;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || idle_word) begin
      word_bytes <= {16{K28_5}};
      word_k <= 16'hFFFF;
    end else if (assembling) begin
      word_bytes <= bytes_next;
      word_k <= k_next;
    end
  end

  // ENCODERS
  // The disparity-free half of each character is registered in phase 0 for
  // slot A and in phase 2 for slot B. Slot A is finished in phase 1 and slot B
  // in phase 3, each from the running disparity left by the other, and slot B
  // goes straight into the gearbox.
  logic [15:0][9:0] code, code_first;

  for (genvar pair = 0; pair < 16; pair++) begin : encoders
    encode_8b10b_staged encoder (
      .clk, .load(phase == 3'd0 || phase == 3'd2), .data(word_bytes[8*pair +: 8]),
      .k(word_k[pair]), .rd_in(disparity[pair]), .code(code[pair]), .rd_out(rd_encoded[pair])
    );
  end

  always_ff @(posedge clk)
    if (phase == 3'd1)
      code_first <= code;

  // GEARBOX
  // Two characters per pair every five cycles, four bits per cycle.
  for (genvar pair = 0; pair < 16; pair++) begin : gearboxes
    logic [9:0]  first, second;
    logic [3:0]  nibble;
    logic [15:0] remainder;

    assign first = code_first[pair];
    assign second = code[pair];

    always_ff @(posedge clk) begin
      if (reset) begin
        nibble <= '0;
        remainder <= '0;
      end else if (phase == 3'd3) begin
        nibble <= {first[6], first[7], first[8], first[9]};
        remainder <= {first[5:0], second};
      end else begin
        nibble <= {remainder[12], remainder[13], remainder[14], remainder[15]};
        remainder <= {remainder[11:0], 4'd0};
      end
    end

    assign pair_data[pair] = nibble;
  end

  assign clock_data = 4'b0101;

endmodule
