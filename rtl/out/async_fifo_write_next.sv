// Write-side pointers and flush handshake of a dual-clock FIFO, from the voted state.
module async_fifo_write_next
  import gray_pkg::*;
  import fla_pkg::vote3_bit;
#(
  parameter int DEPTH = 2048,
  parameter int UNIT = 128,
  parameter bit GRANTED = 1'b1,      // units reserved by grant, not by their first word
  localparam int POINTER_BITS = $clog2(DEPTH) + 1,
  localparam int POSITION_BITS = (UNIT > 1) ? $clog2(UNIT) : 1,
  localparam int UNIT_BITS = POINTER_BITS - POSITION_BITS,
  localparam int STATE_BITS = 2 * POINTER_BITS + 2 * UNIT_BITS + POSITION_BITS + 8
) (
  input  logic                    reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    grant,         // left open without GRANTED
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    wr_en,
  input  logic                    flushed_ready,

  // read side, each through its own synchroniser
  input  logic [POINTER_BITS-1:0] remote_gray_a,
  input  logic [POINTER_BITS-1:0] remote_gray_b,
  input  logic [POINTER_BITS-1:0] remote_gray_c,
  input  logic [2:0]              remote_request,
  input  logic [2:0]              remote_acknowledge,

  input  logic [STATE_BITS-1:0]   state,         // voted
  output logic [STATE_BITS-1:0]   state_next,

  output logic                    accept,        // word is written this cycle
  output logic                    unit_space,
  output logic                    flushing,
  output logic                    event_start,   // discard count taken this cycle
  output logic                    flushed_valid,
  output logic [POINTER_BITS-1:0] remote_seen    // read pointer after the synchroniser, binary
);

  localparam int DRAIN_LAST = 7;
  localparam logic [UNIT_BITS-1:0] UNITS_FREE_LIMIT = UNIT_BITS'(DEPTH / UNIT - 1);

  // STATE
  logic [POINTER_BITS-1:0]  pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POINTER_BITS-1:0]  gray;           // read only by the synchronisers
  /* verilator lint_on UNUSEDSIGNAL */
  logic [UNIT_BITS-1:0]     reserve, remote_units;
  logic [POSITION_BITS-1:0] position;
  logic [2:0]               timer;
  logic                     accepting, request, acknowledge, drained, pending;

  assign {pointer, gray, reserve, remote_units, position, timer, accepting, request, acknowledge,
          drained, pending} = state;

  // INPUT VOTES
  logic [POINTER_BITS-1:0] remote_gray, remote_pointer;
  logic                    remote_request_seen, remote_acknowledge_seen;

  vote3 #(.WIDTH(POINTER_BITS)) gray_voter (
    .a(remote_gray_a), .b(remote_gray_b), .c(remote_gray_c), .q(remote_gray)
  );

  assign remote_pointer = POINTER_BITS'(to_binary(16'(remote_gray)));
  assign remote_seen = remote_pointer;
  assign remote_request_seen = vote3_bit(remote_request[0], remote_request[1], remote_request[2]);
  assign remote_acknowledge_seen =
    vote3_bit(remote_acknowledge[0], remote_acknowledge[1], remote_acknowledge[2]);

  // SPACE
  // Space is counted in whole units from the registered read pointer, so the
  // compare is a few bits wide and stays out of the synchroniser path.
  logic own_flush, zero_allowed, unit_start, fits, draining, drain_done, reserve_step;

  assign own_flush = reset | request;
  assign flushing = own_flush | remote_request_seen | acknowledge | remote_acknowledge_seen;
  assign unit_start = (position == '0);
  assign fits = (reserve - remote_units) <= UNITS_FREE_LIMIT;
  assign unit_space = ~flushing & fits & (GRANTED | unit_start);

  // FLUSH HANDSHAKE
  // A read-side flush is acknowledged only after the words of a block the
  // merge released have landed and the discard count is taken.
  assign draining = remote_request_seen & ~own_flush & ~acknowledge & ~drained;
  assign drain_done = draining & (timer == 3'(DRAIN_LAST));
  assign event_start = drain_done;
  assign zero_allowed = acknowledge | drained | drain_done | (request & remote_acknowledge_seen);
  assign flushed_valid = pending & ~flushing;

  // WRITES
  // A granted FIFO takes every word outside its own flush, including the tail
  // of a released block while a read-side flush drains. The record FIFO keeps
  // the unit rule: a unit is taken whole or refused from its first word.
  if (GRANTED) begin : granted
    assign accept = wr_en & ~own_flush & ~acknowledge & ~drained & ~remote_acknowledge_seen;
    assign reserve_step = grant & ~flushing;
  end else begin : unit_rule
    assign accept = wr_en & ~flushing & (unit_start ? fits : accepting);
    assign reserve_step = accept & unit_start;
  end

  // NEXT STATE
  logic [POINTER_BITS-1:0]  pointer_next;
  logic [UNIT_BITS-1:0]     reserve_next;
  logic [POSITION_BITS-1:0] position_next;
  logic [2:0]               timer_next;
  logic                     accepting_next, request_next, acknowledge_next, drained_next, pending_next;

  // The increments do not wait for accept, which only selects their result
  // at the end. With accept as the carry input the pointer chain followed the
  // space compare.
  logic [POINTER_BITS-1:0] pointer_plus;
  logic [UNIT_BITS-1:0]    reserve_plus;

  assign pointer_plus = pointer + 1'b1;
  assign reserve_plus = reserve + 1'b1;

  always_comb begin
    pointer_next = pointer;
    reserve_next = reserve;
    if (zero_allowed) begin
      pointer_next = '0;
      reserve_next = '0;
    end else begin
      if (accept)
        pointer_next = pointer_plus;
      if (reserve_step)
        reserve_next = reserve_plus;
    end

    // Only the unit rule reads the position, so a granted FIFO holds it at zero.
    position_next = position;
    accepting_next = accepting;
    if (reset || GRANTED) begin
      position_next = '0;
      accepting_next = 1'b0;
    end else if (wr_en) begin
      position_next = (UNIT > 1) ? position + 1'b1 : '0;
      accepting_next = accept;
    end

    timer_next = draining ? timer + 3'd1 : 3'd0;
    drained_next = remote_request_seen & (drained | drain_done);
    request_next = reset | (request & ~(remote_acknowledge_seen & (pointer == '0)));
    acknowledge_next = remote_request_seen & (acknowledge | drained | own_flush);

    pending_next = pending;
    if (reset)
      pending_next = 1'b0;
    else if (drain_done)
      pending_next = 1'b1;
    else if (flushed_valid & flushed_ready)
      pending_next = 1'b0;
  end

  assign state_next = {pointer_next, POINTER_BITS'(to_gray(16'(pointer_next))), reserve_next,
                       UNIT_BITS'(remote_pointer >> POSITION_BITS), position_next, timer_next,
                       accepting_next, request_next, acknowledge_next, drained_next, pending_next};

endmodule
