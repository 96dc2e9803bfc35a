// Next state of the trigger side, computed once from the voted state.
module trigger_decoder_next
  import trigger_pkg::*;
(
  input  logic                    reset,
  input  logic [1:0]              iddr_q,
  input  logic                    previous_q1,     // iddr_q[1] one cycle earlier
  input  logic [DECODER_BITS-1:0] state,           // voted
  input  logic [POINTER_BITS-1:0] read_gray,       // voted, from the core side
  input  logic                    remote_request_seen,
  input  logic                    remote_acknowledge_seen,
  output logic [DECODER_BITS-1:0] next,
  output logic                    write            // queue entry written this cycle
);

  // STATE FIELDS
  logic [31:0]             trigger_count, orbit;
  logic [11:0]             bunch;
  logic [15:0]             bcr_count, frame_errors, dropped;
  logic                    identified, b_select, receiving, request, acknowledge;
  logic [5:0]              run_0, run_1;
  logic [3:0]              position;
  logic [13:0]             shift;
  logic [POINTER_BITS-1:0] write_gray;

  assign trigger_count = state[TRIGGER_COUNT +: 32];
  assign bunch = state[BUNCH +: 12];
  assign orbit = state[ORBIT +: 32];
  assign bcr_count = state[BCR_COUNT +: 16];
  assign frame_errors = state[FRAME_ERRORS +: 16];
  assign dropped = state[DROPPED +: 16];
  assign identified = state[IDENTIFIED];
  assign b_select = state[B_SELECT];
  assign run_1 = state[RUN_1 +: 6];
  assign run_0 = state[RUN_0 +: 6];
  assign receiving = state[RECEIVING];
  assign position = state[POSITION +: 4];
  assign shift = state[SHIFT +: 14];
  assign write_gray = state[WRITE_GRAY +: POINTER_BITS];
  assign request = state[REQUEST];
  assign acknowledge = state[ACKNOWLEDGE];

  // A/B IDENTIFICATION
  logic high_0, high_1, decide, change, running;

  assign high_0 = iddr_q[0] & (run_0 == 6'(IDLE_RUN - 1));
  assign high_1 = iddr_q[1] & (run_1 == 6'(IDLE_RUN - 1));
  assign decide = high_0 ^ high_1;
  assign change = decide & (~identified | (high_1 != b_select));
  assign running = identified & ~change & ~reset;

  // With B in iddr_q[0] the B bit of a crossing arrives one cycle after its
  // A bit, so the B bit of the other order is delayed to match.
  logic a_bit, b_bit;

  assign a_bit = b_select ? iddr_q[0] : iddr_q[1];
  assign b_bit = b_select ? previous_q1 : iddr_q[0];

  // BROADCAST FRAMES
  logic       frame_end, frame_good, frame_error, bcr;
  logic [4:0] received_check;        // h4..h0, h0 arrived first

  assign received_check = {shift[0], shift[1], shift[2], shift[3], shift[4]};
  assign frame_end = running & receiving & (position == 4'd14);
  assign frame_good = frame_end & b_bit & ~shift[13] & (hamming(shift[12:5]) == received_check);
  assign frame_error = frame_end & ~frame_good;
  assign bcr = frame_good & shift[5];

  // QUEUE WRITE SIDE
  logic flushing, full, accept, drop;

  assign flushing = reset | request | acknowledge | remote_request_seen | remote_acknowledge_seen;
  assign full = (write_gray == (read_gray ^ 5'b11000));
  assign accept = running & a_bit;
  assign write = accept & ~flushing & ~full;
  assign drop = accept & ~write;

  // NEXT STATE
  logic [11:0] bunch_next;

  always_comb begin
    bunch_next = (bcr || bunch == 12'(ORBIT_CROSSINGS - 1)) ? 12'd0 : bunch + 1'b1;

    next = '0;
    next[TRIGGER_COUNT +: 32] = trigger_count + 32'(accept);
    next[BUNCH +: 12] = bunch_next;
    next[ORBIT +: 32] = orbit + 32'(bunch_next == 12'd0);
    next[BCR_COUNT +: 16] = bcr_count + 16'(bcr);
    next[FRAME_ERRORS +: 16] = frame_errors + {15'd0, frame_error};
    next[DROPPED +: 16] = dropped + {15'd0, drop};

    next[IDENTIFIED] = identified | decide;
    next[B_SELECT] = decide ? high_1 : b_select;
    next[RUN_0 +: 6] = iddr_q[0] ? run_0 + 6'(run_0 != 6'(IDLE_RUN - 1)) : 6'd0;
    next[RUN_1 +: 6] = iddr_q[1] ? run_1 + 6'(run_1 != 6'(IDLE_RUN - 1)) : 6'd0;

    next[SHIFT +: 14] = shift;
    next[POSITION +: 4] = position;
    next[RECEIVING] = 1'b0;
    if (running) begin
      if (!receiving) begin
        next[RECEIVING] = ~b_bit;
        next[POSITION +: 4] = 4'd0;
      end else if (position != 4'd14) begin
        next[RECEIVING] = 1'b1;
        next[POSITION +: 4] = position + 1'b1;
        next[SHIFT +: 14] = {shift[12:0], b_bit};
      end
    end

    next[WRITE_GRAY +: POINTER_BITS] = flushing ? '0 : write ? gray_next(write_gray) : write_gray;
    next[REQUEST] = reset | (request & ~remote_acknowledge_seen);
    next[ACKNOWLEDGE] = remote_request_seen;

    if (reset) begin
      next = '0;
      next[REQUEST] = 1'b1;
      next[ACKNOWLEDGE] = remote_request_seen;
    end
  end

endmodule
