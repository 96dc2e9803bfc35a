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
  localparam int STATE_BITS = 2 * POINTER_BITS + UNIT_BITS + POSITION_BITS + 2
) (
  input  logic                    reset,
  input  logic                    rd_en,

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
  logic                     request, acknowledge;

  assign {pointer, gray, remote_units, position, request, acknowledge} = state;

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
  // transmitter has started is read to its end from the frozen memory.
  logic flushing, zero_allowed, unit_start, take, accept;

  assign unit_start = (position == '0);
  assign flushing = reset | request | acknowledge | remote_acknowledge_seen;
  assign take = unit_start | reset | request;
  assign zero_allowed = acknowledge | (request & remote_acknowledge_seen);

  // The pointer sits on a unit boundary whenever a unit can start, so a whole
  // unit is present exactly when the unit counts differ.
  assign unit_ready = ~flushing & ~remote_request_seen & unit_start
                      & (remote_units != UNIT_BITS'(pointer >> POSITION_BITS));
  assign accept = rd_en & ~flushing & (~unit_start | unit_ready);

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
  end

  assign state_next = {pointer_next, POINTER_BITS'(to_gray(16'(pointer_next))),
                       UNIT_BITS'(remote_pointer >> POSITION_BITS), position_next, request_next,
                       acknowledge_next};

endmodule
