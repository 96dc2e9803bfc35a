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
  localparam int STATE_BITS = 2 * POINTER_BITS + 2 * UNIT_BITS + POSITION_BITS + 5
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
  logic [POINTER_BITS-1:0]  gray;           // position bits read only by the synchronisers
  /* verilator lint_on UNUSEDSIGNAL */
  logic [UNIT_BITS-1:0]     remote_units;   // gray code, registered
  logic [UNIT_BITS-1:0]     after_gray;     // gray code of the unit after this one
  logic [POSITION_BITS-1:0] position;
  logic                     unit_start;     // position 0
  logic                     unit_end;       // position UNIT - 1
  logic                     ready;          // unit_ready, registered
  logic                     request, acknowledge;

  assign {pointer, gray, remote_units, after_gray, position, unit_start, unit_end, ready, request,
          acknowledge} = state;

  // INPUT VOTES
  logic [POINTER_BITS-1:0] remote_gray;
  logic                    remote_request_seen, remote_acknowledge_seen;

  vote3 #(.WIDTH(POINTER_BITS)) gray_voter (
    .a(remote_gray_a), .b(remote_gray_b), .c(remote_gray_c), .q(remote_gray)
  );

  assign remote_request_seen = vote3_bit(remote_request[0], remote_request[1], remote_request[2]);
  assign remote_acknowledge_seen =
    vote3_bit(remote_acknowledge[0], remote_acknowledge[1], remote_acknowledge[2]);

  // UNITS
  // Units are compared as the unit fields of their gray codes, which is the
  // same as comparing them in binary and needs no conversion.
  logic [UNIT_BITS-1:0] unit_gray, remote_units_next;
  logic                 present;

  assign unit_gray = UNIT_BITS'(gray >> POSITION_BITS);
  assign remote_units_next = UNIT_BITS'(remote_gray >> POSITION_BITS);
  assign present = (remote_units != unit_gray);

  // FLUSH HANDSHAKE
  // A flush from the write side is taken only between units, so a block the
  // transmitter has started is read to its end from the frozen memory. The
  // reader decides on unit_ready a cycle before its read reaches us, so no
  // flush is taken while a unit is offered or its first read is arriving.
  logic flushing, zero_allowed, take, accept, wraps;

  assign flushing = reset | request | acknowledge | remote_acknowledge_seen;
  assign take = (unit_start & ~ready & ~rd_en) | reset | request;
  assign zero_allowed = acknowledge | (request & remote_acknowledge_seen);
  assign accept = rd_en & ~flushing & (~unit_start | present);
  assign wraps = rd_en & ~flushing & unit_end & ((UNIT > 1) | present);

  // UNIT READY
  // The flag is registered from the next state. In the middle of a unit it
  // stands for the unit after it, because a record reader decides on its
  // next record while the last word of the current one is still in flight.
  // It is cleared through the whole handshake, so accept is needed only for
  // its read enable and present terms.
  logic ahead_0, ahead_1, ready_next;

  assign ahead_0 = (remote_units_next != unit_gray);
  assign ahead_1 = (remote_units_next != after_gray);

  assign unit_ready = ready & ~reset;

  // NEXT STATE
  // The increment and its gray code do not wait for accept, which only
  // selects them.
  logic [POINTER_BITS-1:0]  pointer_plus;

  assign pointer_plus = pointer + 1'b1;

  logic [POINTER_BITS-1:0]  pointer_next, gray_next;
  logic [POSITION_BITS-1:0] position_next;
  logic                     request_next, acknowledge_next;

  always_comb begin
    pointer_next = pointer;
    gray_next = gray;
    if (zero_allowed) begin
      pointer_next = '0;
      gray_next = '0;
    end else if (accept) begin
      pointer_next = pointer_plus;
      gray_next = POINTER_BITS'(to_gray(16'(pointer_plus)));
    end

    position_next = position;
    if (reset)
      position_next = '0;
    else if (accept)
      position_next = (UNIT > 1) ? position + 1'b1 : '0;

    request_next = reset | (request & ~(remote_acknowledge_seen & (pointer == '0)));
    acknowledge_next = remote_request_seen & (acknowledge | take);

    if (wraps)
      ready_next = ahead_1;
    else if (unit_start && !(rd_en && present))
      ready_next = ahead_0;
    else
      ready_next = ahead_0 & ahead_1;
    if (flushing || remote_request_seen)
      ready_next = 1'b0;
  end

  // The unit after the next one and the position flags are worked out from
  // the voted state beside accept, and only selected.
  logic [UNIT_BITS-1:0] unit_two_ahead, after_gray_next;
  logic                 unit_start_next, unit_end_next;

  assign unit_two_ahead = UNIT_BITS'(pointer >> POSITION_BITS) + UNIT_BITS'(2);

  always_comb begin
    after_gray_next = after_gray;
    if (zero_allowed)
      after_gray_next = UNIT_BITS'(1);
    else if (wraps)
      after_gray_next = UNIT_BITS'(to_gray(16'(unit_two_ahead)));

    unit_start_next = unit_start;
    unit_end_next = unit_end;
    if (reset) begin
      unit_start_next = 1'b1;
      unit_end_next = UNIT == 1;
    end else if (accept) begin
      unit_start_next = unit_end;
      unit_end_next = (UNIT == 1) || position == POSITION_BITS'(UNIT - 2);
    end
  end

  assign state_next = {pointer_next, gray_next, remote_units_next,
                       after_gray_next, position_next, unit_start_next, unit_end_next, ready_next,
                       request_next, acknowledge_next};

endmodule
