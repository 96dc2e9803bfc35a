// Record mux: round robin over 16-byte record sources into the record FIFO as two SECDED words.
module record_mux #(
  parameter int SOURCES = 4,
  localparam int INDEX_BITS = (SOURCES > 1) ? $clog2(SOURCES) : 1
) (
  input  logic                      clk,       // core
  input  logic                      reset,

  input  logic [SOURCES-1:0]        source_valid,
  input  logic [SOURCES-1:0][127:0] source_record,   // byte k in bits 8k+7:8k
  output logic [SOURCES-1:0]        source_ready,

  output logic                      wr_en,
  output logic [71:0]               wr_data,
  input  logic                      record_space
);

  localparam int STATE_BITS = INDEX_BITS + 1;

  // STATE
  logic [STATE_BITS-1:0] state_a, state_b, state_c, state, state_next;
  logic [INDEX_BITS-1:0] granted;   // source of the record being written
  logic                  second;    // second word next

  tmr_register #(.WIDTH(STATE_BITS)) copy_a (.clk, .reset, .next(state_next), .state_q(state_a));
  tmr_register #(.WIDTH(STATE_BITS)) copy_b (.clk, .reset, .next(state_next), .state_q(state_b));
  tmr_register #(.WIDTH(STATE_BITS)) copy_c (.clk, .reset, .next(state_next), .state_q(state_c));

  vote3 #(.WIDTH(STATE_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  assign {granted, second} = state;

  // GRANT
  // The search starts after the last granted source and wraps to the lowest
  // valid one, which is the granted source itself if no other is valid.
  logic                  found;
  logic [INDEX_BITS-1:0] winner, select;
  logic [SOURCES-1:0]    after;

  always_comb begin
    for (int index = 0; index < SOURCES; index++)
      after[index] = (index > int'(granted)) & source_valid[index];
  end

  always_comb begin
    found = 1'b0;
    winner = granted;
    for (int index = SOURCES - 1; index >= 0; index--)
      if (source_valid[index]) begin
        found = 1'b1;
        winner = INDEX_BITS'(index);
      end
    for (int index = SOURCES - 1; index >= 0; index--)
      if (after[index])
        winner = INDEX_BITS'(index);
  end

  assign wr_en = ~reset & (second | (found & record_space));
  assign select = second ? granted : winner;

  always_comb begin
    state_next = state;
    if (second)
      state_next = {granted, 1'b0};
    else if (found && record_space)
      state_next = {winner, 1'b1};
  end

  // WORDS
  logic [127:0] record;
  logic [63:0]  half;

  assign record = source_record[select];
  assign half = second ? record[127:64] : record[63:0];

  secded72_encode encoder (.data(half), .word(wr_data));

  always_comb begin
    source_ready = '0;
    source_ready[select] = wr_en & second;
  end

endmodule
