// Sizes, state layouts and round-robin functions of the block merge.
package merge_pkg;

  localparam int LANES = 16;
  localparam int SLOTS = 4;
  localparam int ELINKS = LANES * SLOTS;
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = LANES / GROUPS;
  localparam int GROUP_ELINKS = GROUP_LANES * SLOTS;
  localparam int WORD_BITS = 7;
  localparam int BLOCK_WORDS_LAST = 127;

  // Cycles without a grant after a start, a release or a flush, while the
  // group stages and the registered answers catch up with the new read.
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  // GROUP ANSWER
  // valid, upper (the lane lies after the lane of the last start), lane in
  // the group, slot and ring block
  localparam int ANSWER_BITS = 1 + 1 + 2 + 2 + 2;

  // ARBITER STATE
  // Held fields keep their value through the voted state. Pipeline fields are
  // reloaded every cycle.
  localparam int HELD_BITS = LANES               // lane_mask
                             + 2                 // slot_round
                             + 1 + 4 + 2 + 2     // next_valid, next_lane, next_slot, next_block
                             + 1 + 4 + 2 + 2     // read_valid, read_lane, read_slot, read_block
                             + WORD_BITS + 1     // read_word, read_final
                             + 3;                // quiet
  localparam int PIPE_BITS = GROUPS * ANSWER_BITS  // answer_q
                             + 3;                  // tree_valid
  localparam int STATE_BITS = HELD_BITS + PIPE_BITS;

  localparam logic [STATE_BITS-1:0] STATE_RESET = {{LANES{1'b1}}, {(STATE_BITS - LANES){1'b0}}};

  // GROUP STATE
  localparam int GROUP_HELD_BITS = GROUP_ELINKS * 3;           // rd_ptr
  localparam int GROUP_PIPE_BITS = GROUP_ELINKS                // waiting_q
                                   + GROUP_LANES * 5           // lane_waiting_q, lane_slot_q, lane_block_q
                                   + GROUP_LANES + 2           // lane_mask_q, slot_round_q
                                   + ANSWER_BITS;              // answer
  localparam int GROUP_STATE_BITS = GROUP_HELD_BITS + GROUP_PIPE_BITS;

  // LANE ORDER
  // The lowest requesting lane inside upper, else the lowest requesting lane.
  // A group answers with this pick over its own four lanes, and the arbiter
  // takes the same pick over the four answers, with their upper flags as the
  // mask. Together they give the lowest requesting lane after the last start.
  function automatic logic [GROUP_LANES-1:0] lowest(input logic [GROUP_LANES-1:0] request);
    return request & (~request + GROUP_LANES'(1));
  endfunction

  function automatic logic [GROUP_LANES-1:0] lane_pick(input logic [GROUP_LANES-1:0] request,
                                                       input logic [GROUP_LANES-1:0] upper);
    return |(request & upper) ? lowest(request & upper) : lowest(request);
  endfunction

  function automatic logic [1:0] lane_index(input logic [GROUP_LANES-1:0] one_hot);
    logic [1:0] index;

    index = '0;
    for (int lane = 0; lane < GROUP_LANES; lane++)
      if (one_hot[lane])
        index = index | 2'(lane);
    return index;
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

endpackage
