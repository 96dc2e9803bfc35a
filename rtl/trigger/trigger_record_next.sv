// Next state of the core-side record reader, computed once from the voted state.
module trigger_record_next
  import trigger_pkg::*;
(
  input  logic                    reset,
  input  logic                    record_ready,
  input  logic [READER_BITS-1:0]  state,           // voted
  input  logic [POINTER_BITS-1:0] write_gray,      // voted, from the trigger side
  input  logic                    remote_request_seen,
  input  logic                    remote_acknowledge_seen,
  output logic [READER_BITS-1:0]  next,
  output logic                    load,            // entry moves to the record register
  output logic                    record_valid
);

  // STATE FIELDS
  logic [POINTER_BITS-1:0] read_gray;
  logic                    holding, request, acknowledge;

  assign read_gray = state[READ_GRAY +: POINTER_BITS];
  assign holding = state[HOLDING];
  assign request = state[READ_REQUEST];
  assign acknowledge = state[READ_ACKNOWLEDGE];

  // RECORD PORT
  logic flushing, taken;

  assign flushing = reset | request | acknowledge | remote_request_seen | remote_acknowledge_seen;
  assign record_valid = holding & ~flushing;
  assign taken = record_valid & record_ready;
  assign load = ~flushing & (~holding | taken) & (read_gray != write_gray);

  // NEXT STATE
  always_comb begin
    next[READ_GRAY +: POINTER_BITS] = flushing ? '0 : load ? gray_next(read_gray) : read_gray;
    next[HOLDING] = ~flushing & (load | (holding & ~taken));
    next[READ_REQUEST] = reset | (request & ~remote_acknowledge_seen);
    next[READ_ACKNOWLEDGE] = remote_request_seen;
  end

endmodule
