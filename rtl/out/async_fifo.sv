// Dual-clock SECDED word FIFO with triplicated gray pointers and a two-sided flush.
module async_fifo
#(
  parameter int DEPTH = 2048,
  parameter int UNIT = 128,
  parameter bit GRANTED = 1'b1,
  localparam int POINTER_BITS = $clog2(DEPTH) + 1,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  // WRITE SIDE
  input  logic        wr_clk,
  input  logic        wr_reset,
  input  logic        wr_grant,        // one pulse per unit reserved, when GRANTED
  input  logic        wr_en,
  input  logic [71:0] wr_data,
  output logic        wr_unit_space,
  output logic        wr_flushing,
  output logic        flushed_valid,
  output logic [15:0] flushed_units,
  input  logic        flushed_ready,

  // READ SIDE
  input  logic        rd_clk,
  input  logic        rd_reset,
  input  logic        rd_en,
  output logic [71:0] rd_data,         // two cycles after rd_en
  output logic        rd_unit_ready,

  output logic        scrub_corrected  // one pulse per word corrected by the scrubber
);

  localparam int POSITION_BITS = (UNIT > 1) ? $clog2(UNIT) : 1;
  localparam int UNIT_BITS = POINTER_BITS - POSITION_BITS;
  localparam int WRITE_BITS = 2 * POINTER_BITS + 2 * UNIT_BITS + POSITION_BITS + 8;
  localparam int READ_BITS = 2 * POINTER_BITS + 2 * UNIT_BITS + POSITION_BITS + 5;

  logic [WRITE_BITS-1:0] write_a, write_b, write_c;
  logic [READ_BITS-1:0]  read_a, read_b, read_c;

  // FIELDS OF EACH COPY
  // Only the gray pointer and the handshake bits of a copy cross.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [POINTER_BITS-1:0] write_gray(input logic [WRITE_BITS-1:0] state);
    return state[WRITE_BITS-POINTER_BITS-1 -: POINTER_BITS];
  endfunction

  function automatic logic [POINTER_BITS-1:0] read_gray(input logic [READ_BITS-1:0] state);
    return state[READ_BITS-POINTER_BITS-1 -: POINTER_BITS];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // CROSSINGS, one synchroniser per copy
  logic [POINTER_BITS-1:0] write_gray_a, write_gray_b, write_gray_c;
  logic [POINTER_BITS-1:0] read_gray_a, read_gray_b, read_gray_c;
  logic [2:0] write_request, write_acknowledge, read_request, read_acknowledge;

  sync_bit #(.WIDTH(POINTER_BITS + 2)) sync_write_a (
    .clk(rd_clk), .d({write_gray(write_a), write_a[3], write_a[2]}),
    .q({write_gray_a, write_request[0], write_acknowledge[0]})
  );
  sync_bit #(.WIDTH(POINTER_BITS + 2)) sync_write_b (
    .clk(rd_clk), .d({write_gray(write_b), write_b[3], write_b[2]}),
    .q({write_gray_b, write_request[1], write_acknowledge[1]})
  );
  sync_bit #(.WIDTH(POINTER_BITS + 2)) sync_write_c (
    .clk(rd_clk), .d({write_gray(write_c), write_c[3], write_c[2]}),
    .q({write_gray_c, write_request[2], write_acknowledge[2]})
  );

  sync_bit #(.WIDTH(POINTER_BITS + 2)) sync_read_a (
    .clk(wr_clk), .d({read_gray(read_a), read_a[1], read_a[0]}),
    .q({read_gray_a, read_request[0], read_acknowledge[0]})
  );
  sync_bit #(.WIDTH(POINTER_BITS + 2)) sync_read_b (
    .clk(wr_clk), .d({read_gray(read_b), read_b[1], read_b[0]}),
    .q({read_gray_b, read_request[1], read_acknowledge[1]})
  );
  sync_bit #(.WIDTH(POINTER_BITS + 2)) sync_read_c (
    .clk(wr_clk), .d({read_gray(read_c), read_c[1], read_c[0]}),
    .q({read_gray_c, read_request[2], read_acknowledge[2]})
  );

  // WRITE CONTROL
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WRITE_BITS-1:0] write_state;       // gray used by the synchronisers only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WRITE_BITS-1:0]   write_next;
  logic                    write_enable, count_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POINTER_BITS-1:0] read_seen;         // wrap bit unused
  /* verilator lint_on UNUSEDSIGNAL */

  vote3 #(.WIDTH(WRITE_BITS)) write_voter (.a(write_a), .b(write_b), .c(write_c), .q(write_state));

  async_fifo_write_next #(.DEPTH(DEPTH), .UNIT(UNIT), .GRANTED(GRANTED)) write_logic (
    .reset(wr_reset), .grant(wr_grant), .wr_en, .flushed_ready,
    .remote_gray_a(read_gray_a), .remote_gray_b(read_gray_b), .remote_gray_c(read_gray_c),
    .remote_request(read_request), .remote_acknowledge(read_acknowledge),
    .state(write_state), .state_next(write_next), .accept(write_enable),
    .unit_space(wr_unit_space), .flushing(wr_flushing), .event_start(count_start), .flushed_valid,
    .remote_seen(read_seen)
  );

  // The write state has no reset of its own. The flush handshake clears it.
  tmr_register #(.WIDTH(WRITE_BITS)) write_copy_a (
    .clk(wr_clk), .reset(1'b0), .next(write_next), .state_q(write_a)
  );
  tmr_register #(.WIDTH(WRITE_BITS)) write_copy_b (
    .clk(wr_clk), .reset(1'b0), .next(write_next), .state_q(write_b)
  );
  tmr_register #(.WIDTH(WRITE_BITS)) write_copy_c (
    .clk(wr_clk), .reset(1'b0), .next(write_next), .state_q(write_c)
  );

  // READ CONTROL
  /* verilator lint_off UNUSEDSIGNAL */
  logic [READ_BITS-1:0] read_state;         // gray used by the synchronisers only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [READ_BITS-1:0] read_next;

  vote3 #(.WIDTH(READ_BITS)) read_voter (.a(read_a), .b(read_b), .c(read_c), .q(read_state));

  async_fifo_read_next #(.DEPTH(DEPTH), .UNIT(UNIT)) read_logic (
    .reset(rd_reset), .rd_en,
    .remote_gray_a(write_gray_a), .remote_gray_b(write_gray_b), .remote_gray_c(write_gray_c),
    .remote_request(write_request), .remote_acknowledge(write_acknowledge),
    .state(read_state), .state_next(read_next), .unit_ready(rd_unit_ready)
  );

  tmr_register #(.WIDTH(READ_BITS)) read_copy_a (
    .clk(rd_clk), .reset(1'b0), .next(read_next), .state_q(read_a)
  );
  tmr_register #(.WIDTH(READ_BITS)) read_copy_b (
    .clk(rd_clk), .reset(1'b0), .next(read_next), .state_q(read_b)
  );
  tmr_register #(.WIDTH(READ_BITS)) read_copy_c (
    .clk(rd_clk), .reset(1'b0), .next(read_next), .state_q(read_c)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [POINTER_BITS-1:0] write_pointer, read_pointer;   // top read bit unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_pointer = write_state[WRITE_BITS-1 -: POINTER_BITS];
  assign read_pointer = read_state[READ_BITS-1 -: POINTER_BITS];

  // DISCARD COUNT
  // Whole units between the write pointer and the registered read pointer,
  // taken once the tail of a released unit has landed. A unit cut short is
  // granted again by the merge and is not counted.
  logic [UNIT_BITS-1:0] write_units, read_units;
  logic                 count_pending;

  assign write_units = UNIT_BITS'(write_pointer >> POSITION_BITS);
  assign read_units = write_state[UNIT_BITS+POSITION_BITS+7 -: UNIT_BITS];
  assign count_pending = write_state[0];

  always_ff @(posedge wr_clk) begin
    if (count_start)
      flushed_units <= (count_pending ? flushed_units : 16'd0) + 16'(UNIT_BITS'(write_units - read_units));
    else if (flushed_valid & flushed_ready)
      flushed_units <= 16'd0;
  end

  // SCRUBBER
  logic                    scrub_read, scrub_write;
  logic [ADDRESS_BITS-1:0] scrub_address;
  logic [71:0]             scrub_data, port_a_rdata;

  async_fifo_scrubber #(.DEPTH(DEPTH)) scrubber (
    .clk(wr_clk), .reset(wr_reset), .flushing(wr_flushing), .wr_en,
    .write_address(write_pointer[ADDRESS_BITS-1:0]),
    .read_address(read_seen[ADDRESS_BITS-1:0]),
    .scrub_read, .scrub_write, .scrub_address, .scrub_data, .a_rdata(port_a_rdata),
    .corrected(scrub_corrected)
  );

  // MEMORY
  // Port B reads the voted pointer in every cycle. Keeping the read enable out
  // of the block RAM clock enables takes the accept logic off the read-side
  // critical path. A read that collides with a write is never accepted.
  // Port A belongs to the writer whenever wr_en is high, accepted or not, so
  // its address and data select on wr_en alone.
  logic [71:0] memory_rdata;

  ebr_dual #(.DEPTH(DEPTH)) memory (
    .a_clk(wr_clk), .a_en(write_enable | scrub_read | scrub_write),
    .a_we(write_enable | scrub_write),
    .a_addr(wr_en ? write_pointer[ADDRESS_BITS-1:0] : scrub_address),
    .a_wdata(wr_en ? wr_data : scrub_data), .a_rdata(port_a_rdata),
    .b_clk(rd_clk), .b_en(1'b1), .b_we(1'b0),
    .b_addr(read_pointer[ADDRESS_BITS-1:0]), .b_wdata(72'd0), .b_rdata(memory_rdata)
  );

  always_ff @(posedge rd_clk)
    rd_data <= memory_rdata;

endmodule
