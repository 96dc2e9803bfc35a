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

  localparam int STATE_BITS = INDEX_BITS + 2;

  localparam logic [1:0] IDLE = 2'd0;   // may grant
  localparam logic [1:0] LOW  = 2'd1;   // bytes 0 to 7 taken
  localparam logic [1:0] HIGH = 2'd2;   // first word written, bytes 8 to 15 taken
  localparam logic [1:0] LAST = 2'd3;   // second word written

  // STATE
  logic [STATE_BITS-1:0] state_a, state_b, state_c, state, state_next;
  logic [INDEX_BITS-1:0] granted;   // last granted source
  logic [1:0]            phase;

  tmr_register #(.WIDTH(STATE_BITS)) copy_a (.clk, .reset, .next(state_next), .state_q(state_a));
  tmr_register #(.WIDTH(STATE_BITS)) copy_b (.clk, .reset, .next(state_next), .state_q(state_b));
  tmr_register #(.WIDTH(STATE_BITS)) copy_c (.clk, .reset, .next(state_next), .state_q(state_c));

  vote3 #(.WIDTH(STATE_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  assign {granted, phase} = state;

  // GRANT
  // The search starts after the last granted source and wraps to the lowest
  // valid one, which is the granted source itself if no other is valid. Both
  // searches are balanced trees, because a priority loop over all sources
  // synthesises as a ripple through every source.
  localparam int SPAN = 1 << INDEX_BITS;

  function automatic logic [INDEX_BITS:0] lowest(input logic [SOURCES-1:0] vector);
    logic [SPAN-1:0]                 any;
    logic [SPAN-1:0][INDEX_BITS-1:0] position;

    any = SPAN'(vector);
    for (int leaf = 0; leaf < SPAN; leaf++)
      position[leaf] = INDEX_BITS'(leaf);

    for (int width = 1; width < SPAN; width = 2 * width)
      for (int node = 0; node < SPAN; node = node + 2 * width) begin
        if (!any[node])
          position[node] = position[node + width];
        any[node] = any[node] | any[node + width];
      end

    return {any[0], position[0]};
  endfunction

  logic                  found, found_after, grant;
  logic [INDEX_BITS-1:0] winner, first, first_after;
  logic [SOURCES-1:0]    after;

  always_comb begin
    for (int index = 0; index < SOURCES; index++)
      after[index] = (index > int'(granted)) & source_valid[index];
  end

  assign {found, first} = lowest(source_valid);
  assign {found_after, first_after} = lowest(after);
  assign winner = found_after ? first_after : first;

  // A grant waits until the last word of the record before has moved the
  // FIFO's unit count, so record_space is exact when it is sampled.
  assign grant = ~reset & (phase == IDLE) & found & record_space;

  always_comb begin
    state_next = state;
    if (grant)
      state_next = {winner, LOW};
    else if (phase != IDLE)
      state_next = {granted, phase + 2'd1};
  end

  // The source keeps its record until ready, which comes with the second half.
  always_comb begin
    source_ready = '0;
    source_ready[granted] = ~reset & (phase == HIGH);
  end

  // WORDS
  // The halves are taken from the granted source into a register and encoded
  // from there, so the source mux, the encoder and the block RAM input are
  // not one path behind the grant. The register is data, as the source's
  // record is.
  logic [127:0] record;
  logic [63:0]  half;

  assign record = source_record[granted];

  always_ff @(posedge clk)
    half <= (phase == LOW) ? record[63:0] : record[127:64];

  secded72_encode encoder (.data(half), .word(wr_data));

  assign wr_en = ~reset & ((phase == HIGH) | (phase == LAST));

endmodule
