// Sizes, state layout and round-robin functions of the block merge.
package merge_pkg;

  localparam int LANES = 16;
  localparam int SLOTS = 4;
  localparam int ELINKS = LANES * SLOTS;
  localparam int WORD_BITS = 7;
  localparam int BLOCK_WORDS_LAST = 127;

  // Cycles without a grant after a start, a release or a flush, while the
  // three request stages catch up with the new pointers and read slot.
  localparam logic [1:0] QUIET_CYCLES = 2'd3;

  // PENDING GRANT PHASES
  localparam logic [2:0] NEXT_NONE = 3'd0;
  localparam logic [2:0] NEXT_LANE = 3'd1;     // lane granted, its slot requests captured
  localparam logic [2:0] NEXT_SLOT = 3'd2;     // slot pick
  localparam logic [2:0] NEXT_BLOCK = 3'd3;    // block lookup
  localparam logic [2:0] NEXT_READY = 3'd4;

  // COPY STATE
  // Held fields keep their value through the voted state. Pipeline fields are
  // reloaded every cycle.
  localparam int HELD_BITS = ELINKS * 3          // rd_ptr
                             + LANES             // lane_mask
                             + 2                 // slot_round
                             + 3 + 4 + 2 + 2     // next_phase, next_lane, next_slot, next_block
                             + 1 + 4 + 2 + 2     // read_valid, read_lane, read_slot, read_block
                             + WORD_BITS + 1     // read_word, read_final
                             + 2;                // quiet
  localparam int PIPE_BITS = ELINKS              // request_q
                             + LANES             // lane_request_q
                             + 1 + 4             // candidate_valid_q, candidate_q
                             + SLOTS             // next_slots_q
                             + 1 + 4             // data_valid, data_lane
                             + 3;                // tree_valid
  localparam int STATE_BITS = HELD_BITS + PIPE_BITS;

  localparam logic [HELD_BITS-1:0] HELD_RESET = {{(ELINKS * 3){1'b0}}, {LANES{1'b1}},
                                                 {(HELD_BITS - ELINKS * 3 - LANES){1'b0}}};
  localparam logic [STATE_BITS-1:0] STATE_RESET = {HELD_RESET, {PIPE_BITS{1'b0}}};

  // LANE ORDER
  // The lowest requesting lane inside upper, else the lowest requesting lane.
  // The two's complement trick keeps it on the carry chain. Both searches run
  // side by side and the choice comes last, to keep the request OR off the
  // chains.
  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] request);
    return request & (~request + LANES'(1));
  endfunction

  function automatic logic [LANES-1:0] lane_pick(input logic [LANES-1:0] request,
                                                 input logic [LANES-1:0] upper);
    return |(request & upper) ? lowest(request & upper) : lowest(request);
  endfunction

  // SLOT ORDER
  function automatic logic [1:0] slot_pick(input logic [SLOTS-1:0] request,
                                           input logic [1:0] first);
    logic [1:0] chosen;

    chosen = first;
    for (int step = SLOTS - 1; step >= 0; step--)
      if (request[2'(first + 2'(step))])
        chosen = 2'(first + 2'(step));
    return chosen;
  endfunction

  function automatic logic [3:0] lane_index(input logic [LANES-1:0] one_hot);
    logic [3:0] index;

    index = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (one_hot[lane])
        index = index | 4'(lane);
    return index;
  endfunction

endpackage
