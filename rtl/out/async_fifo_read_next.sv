// Read-side pointer and flush handshake of a dual-clock FIFO, from the voted state.
module async_fifo_read_next
  import gray_pkg::*;
  import fla_pkg::vote3_bit;
#(
  parameter int DEPTH = 2048,
  parameter int UNIT = 128,
  localparam int POINTER_BITS = $clog2(DEPTH) + 1,
  localparam int POSITION_BITS = (UNIT > 1) ? $clog2(UNIT) : 1,
  localparam int UNIT_BITS = POINTER_BITS - POSITION_BITS,
  localparam int STATE_BITS = 2 * POINTER_BITS + UNIT_BITS + POSITION_BITS + 3
) (
  input  logic                    reset,
  input  logic                    rd_en,           // registered at the reader

  // write side, each through its own synchroniser
  input  logic [POINTER_BITS-1:0] remote_gray_a,
  input  logic [POINTER_BITS-1:0] remote_gray_b,
  input  logic [POINTER_BITS-1:0] remote_gray_c,
  input  logic [2:0]              remote_request,
  input  logic [2:0]              remote_acknowledge,

  input  logic [STATE_BITS-1:0]   state,         // voted
  output logic [STATE_BITS-1:0]   state_next,

  output logic                    unit_ready
);

  // STATE
  logic [POINTER_BITS-1:0]  pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POINTER_BITS-1:0]  gray;           // read only by the synchronisers
  /* verilator lint_on UNUSEDSIGNAL */
  logic [UNIT_BITS-1:0]     remote_units;
  logic [POSITION_BITS-1:0] position;
  logic                     ready;          // unit_ready, registered
  logic                     request, acknowledge;

  assign {pointer, gray, remote_units, position, ready, request, acknowledge} = state;

  // INPUT VOTES
  logic [POINTER_BITS-1:0] remote_gray, remote_pointer;
  logic                    remote_request_seen, remote_acknowledge_seen;

  vote3 #(.WIDTH(POINTER_BITS)) gray_voter (
    .a(remote_gray_a), .b(remote_gray_b), .c(remote_gray_c), .q(remote_gray)
  );

  assign remote_pointer = POINTER_BITS'(to_binary(16'(remote_gray)));
  assign remote_request_seen = vote3_bit(remote_request[0], remote_request[1], remote_request[2]);
  assign remote_acknowledge_seen =
    vote3_bit(remote_acknowledge[0], remote_acknowledge[1], remote_acknowledge[2]);

  // FLUSH HANDSHAKE
  // A flush from the write side is taken only between units, so a block the
  // transmitter has started is read to its end from the frozen memory. The
  // reader decides on unit_ready a cycle before its read reaches us, so no
  // flush is taken while a unit is offered or its first read is arriving.
  logic flushing, zero_allowed, unit_start, present, take, accept;

  assign unit_start = (position == '0);
  assign present = (remote_units != UNIT_BITS'(pointer >> POSITION_BITS));
  assign flushing = reset | request | acknowledge | remote_acknowledge_seen;
  assign take = (unit_start & ~ready & ~rd_en) | reset | request;
  assign zero_allowed = acknowledge | (request & remote_acknowledge_seen);
  assign accept = rd_en & ~flushing & (~unit_start | present);

  // UNIT READY
  // The flag is registered from the next state. In the middle of a unit it
  // stands for the unit after it, because a record reader decides on its
  // next record while the last word of the current one is still in flight.
  logic [UNIT_BITS-1:0] unit, remote_units_next;
  logic                 wraps, ahead_0, ahead_1, ready_next;

  assign unit = UNIT_BITS'(pointer >> POSITION_BITS);
  assign remote_units_next = UNIT_BITS'(remote_pointer >> POSITION_BITS);
  assign wraps = accept & (position == POSITION_BITS'(UNIT - 1));
  assign ahead_0 = (remote_units_next != unit);
  assign ahead_1 = (remote_units_next != unit + 1'b1);

  assign unit_ready = ready & ~reset;

  // NEXT STATE
  logic [POINTER_BITS-1:0]  pointer_next;
  logic [POSITION_BITS-1:0] position_next;
  logic                     request_next, acknowledge_next;

  always_comb begin
    pointer_next = pointer;
    if (zero_allowed)
      pointer_next = '0;
    else if (accept)
      pointer_next = pointer + 1'b1;

    position_next = position;
    if (reset)
      position_next = '0;
    else if (accept)
      position_next = (UNIT > 1) ? position + 1'b1 : '0;

    request_next = reset | (request & ~(remote_acknowledge_seen & (pointer == '0)));
    acknowledge_next = remote_request_seen & (acknowledge | take);

    if (wraps)
      ready_next = ahead_1;
    else if (unit_start && !accept)
      ready_next = ahead_0;
    else
      ready_next = ahead_0 & ahead_1;
    if (reset || zero_allowed || request_next || acknowledge_next || remote_request_seen
        || remote_acknowledge_seen)
      ready_next = 1'b0;
  end

  assign state_next = {pointer_next, POINTER_BITS'(to_gray(16'(pointer_next))), remote_units_next,
                       position_next, ready_next, request_next, acknowledge_next};

endmodule
