// Round-robin block merge from the sixteen lane buffers into the output FIFO.
module merge
  import merge_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // RING POINTERS
  input  logic [ELINKS*3-1:0]  wr_ptr_a,
  input  logic [ELINKS*3-1:0]  wr_ptr_b,
  input  logic [ELINKS*3-1:0]  wr_ptr_c,
  output logic [ELINKS*3-1:0]  rd_ptr_a,
  output logic [ELINKS*3-1:0]  rd_ptr_b,
  output logic [ELINKS*3-1:0]  rd_ptr_c,

  // LANE BUFFERS, PORT B
  output logic [LANES-1:0]     b_en,
  output logic [10:0]          b_addr,
  input  logic [LANES*72-1:0]  b_rdata,

  // OUTPUT FIFO
  input  logic                 of_block_space,
  input  logic                 of_flush,          // write side flushing
  output logic                 of_grant,          // one block reserved
  output logic                 of_wr_en,
  output logic [71:0]          of_wr_data,

  // MONITORING
  output logic [31:0]          idle_cycles,
  output logic [31:0]          blocks_merged,
  output logic                 reading_valid,
  output logic [3:0]           reading_lane,
  output logic [1:0]           reading_slot,
  output logic [1:0]           reading_block
);

  // COPIES
  logic [STATE_BITS-1:0] state_a, state_b, state_c, state_next;

  tmr_register #(.WIDTH(STATE_BITS), .RESET(STATE_RESET)) copy_a (
    .clk, .reset(rst), .next(state_next), .state_q(state_a)
  );
  tmr_register #(.WIDTH(STATE_BITS), .RESET(STATE_RESET)) copy_b (
    .clk, .reset(rst), .next(state_next), .state_q(state_b)
  );
  tmr_register #(.WIDTH(STATE_BITS), .RESET(STATE_RESET)) copy_c (
    .clk, .reset(rst), .next(state_next), .state_q(state_c)
  );

  assign rd_ptr_a = state_a[STATE_BITS-1 -: ELINKS*3];
  assign rd_ptr_b = state_b[STATE_BITS-1 -: ELINKS*3];
  assign rd_ptr_c = state_c[STATE_BITS-1 -: ELINKS*3];

  // VOTED STATE
  logic [STATE_BITS-1:0]  state;
  logic [ELINKS*3-1:0]    rd_ptr;
  logic [LANES-1:0]       lane_mask;       // lanes after the last one started
  logic [1:0]             slot_round;      // slot search start, steps at every lane wrap
  logic [2:0]             next_phase;
  logic [3:0]             next_lane;
  logic [1:0]             next_slot, next_block;
  logic                   read_valid;
  logic [3:0]             read_lane;
  logic [1:0]             read_slot, read_block;
  logic [WORD_BITS-1:0]   read_word;
  logic                   read_final;      // word 127 is read in this cycle
  logic [1:0]             quiet;
  logic [ELINKS-1:0]      request_q;       // slot holds a closed block
  logic [LANES-1:0]       lane_request_q;  // lane holds a block not under read
  logic                   candidate_valid_q;
  logic [3:0]             candidate_q;     // lane the next grant goes to
  logic [SLOTS-1:0]       next_slots_q;    // slot requests of the granted lane
  logic                   data_valid;      // lane buffer output holds a read word
  logic [3:0]             data_lane;
  logic [2:0]             tree_valid;

  vote3 #(.WIDTH(STATE_BITS)) state_voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  assign {rd_ptr, lane_mask, slot_round, next_phase, next_lane, next_slot, next_block,
          read_valid, read_lane, read_slot, read_block, read_word, read_final, quiet,
          request_q, lane_request_q, candidate_valid_q, candidate_q, next_slots_q, data_valid,
          data_lane, tree_valid} = state;

  // REQUESTS
  // request_q shows a wr_ptr step one cycle after the builder's register
  // changes, as the protocol's wr_view does.
  logic [ELINKS*3-1:0]    wr_ptr;
  logic [ELINKS-1:0]      request;

  vote3 #(.WIDTH(ELINKS * 3)) wr_voter (.a(wr_ptr_a), .b(wr_ptr_b), .c(wr_ptr_c), .q(wr_ptr));

  always_comb
    for (int elink = 0; elink < ELINKS; elink++)
      request[elink] = wr_ptr[3*elink +: 3] != rd_ptr[3*elink +: 3];

  // The slot under read does not request, so its block in flight is never
  // granted a second time.
  logic [ELINKS-1:0] waiting;
  logic [LANES-1:0]  lane_request;

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++)
        waiting[SLOTS*lane + slot] = request_q[SLOTS*lane + slot]
            && !(read_valid && read_lane == 4'(lane) && read_slot == 2'(slot));
      lane_request[lane] = |waiting[SLOTS*lane +: SLOTS];
    end

  // GRANT
  logic             last_read, start, abandon, grant;
  logic [LANES-1:0] lane_hot;
  logic [3:0]       candidate;

  assign last_read = read_valid && read_final;
  assign start = next_phase == NEXT_READY && !of_flush && (!read_valid || read_final);
  assign abandon = of_flush && read_valid && !read_final;

  assign lane_hot = lane_pick(lane_request_q, lane_mask);
  assign candidate = lane_index(lane_hot);
  assign grant = next_phase == NEXT_NONE && of_block_space && !of_flush && quiet == 2'd0
                 && !last_read && candidate_valid_q;

  // SLOT AND BLOCK OF THE PENDING GRANT
  logic [1:0] chosen_slot, chosen_block;
  logic [5:0] next_elink;

  assign chosen_slot = slot_pick(next_slots_q, slot_round);
  assign next_elink = {next_lane, next_slot};
  assign chosen_block = rd_ptr[3*next_elink +: 2];

  // POINTER STEPS
  logic [LANES-1:0]       release_lane;
  logic [SLOTS-1:0]       release_slot;
  logic                   carry_one, carry_two;
  logic [ELINKS*3-1:0]    rd_ptr_next;

  assign carry_one = read_block[0];
  assign carry_two = read_block == 2'd3;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      release_lane[lane] = read_lane == 4'(lane);
    for (int slot = 0; slot < SLOTS; slot++)
      release_slot[slot] = last_read && read_slot == 2'(slot);
  end

  always_comb
    for (int elink = 0; elink < ELINKS; elink++) begin
      logic step;

      step = release_lane[elink / SLOTS] && release_slot[elink % SLOTS];
      rd_ptr_next[3*elink +: 3] = rd_ptr[3*elink +: 3]
                                  ^ {step && carry_two, step && carry_one, step};
    end

  // NEXT STATE
  logic [LANES-1:0]     lane_mask_next;
  logic [1:0]           slot_round_next;
  logic [2:0]           next_phase_next;
  logic [3:0]           next_lane_next;
  logic [1:0]           next_slot_next, next_block_next;
  logic                 read_valid_next;
  logic [3:0]           read_lane_next;
  logic [1:0]           read_slot_next, read_block_next;
  logic [WORD_BITS-1:0] read_word_next;
  logic                 read_final_next;
  logic [1:0]           quiet_next;

  always_comb begin
    lane_mask_next = lane_mask;
    slot_round_next = slot_round;
    if (start) begin
      for (int lane = 0; lane < LANES; lane++)
        lane_mask_next[lane] = 4'(lane) > next_lane;
      slot_round_next = slot_round + 2'(!lane_mask[next_lane]);
    end

    next_phase_next = next_phase;
    next_lane_next = next_lane;
    next_slot_next = next_slot;
    next_block_next = next_block;
    if (of_flush)
      next_phase_next = NEXT_NONE;
    else if (grant) begin
      next_phase_next = NEXT_LANE;
      next_lane_next = candidate_q;
    end else if (next_phase == NEXT_LANE)
      next_phase_next = NEXT_SLOT;
    else if (next_phase == NEXT_SLOT) begin
      next_phase_next = NEXT_BLOCK;
      next_slot_next = chosen_slot;
    end else if (next_phase == NEXT_BLOCK) begin
      next_phase_next = NEXT_READY;
      next_block_next = chosen_block;
    end else if (start)
      next_phase_next = NEXT_NONE;

    read_valid_next = read_valid;
    read_lane_next = read_lane;
    read_slot_next = read_slot;
    read_block_next = read_block;
    read_word_next = read_word + WORD_BITS'(1);
    if (start) begin
      read_valid_next = 1'b1;
      read_lane_next = next_lane;
      read_slot_next = next_slot;
      read_block_next = next_block;
      read_word_next = '0;
    end else if (last_read || abandon || !read_valid) begin
      read_valid_next = 1'b0;
      read_word_next = '0;
    end
    read_final_next = read_valid_next && read_word_next == WORD_BITS'(BLOCK_WORDS_LAST);

    if (start || last_read || of_flush)
      quiet_next = QUIET_CYCLES;
    else
      quiet_next = quiet - 2'(quiet != 2'd0);
  end

  assign state_next = {rd_ptr_next, lane_mask_next, slot_round_next, next_phase_next,
                       next_lane_next, next_slot_next, next_block_next, read_valid_next,
                       read_lane_next, read_slot_next, read_block_next, read_word_next,
                       read_final_next, quiet_next,
                       request, lane_request, |lane_request_q, candidate,
                       waiting[SLOTS*next_lane +: SLOTS], read_valid, read_lane, tree_valid[1:0],
                       data_valid};

  // PORTS
  // Reads and writes stop in the first reset cycle too, before the state clears.
  always_comb
    for (int lane = 0; lane < LANES; lane++)
      b_en[lane] = !rst && read_valid && read_lane == 4'(lane);

  assign b_addr = {read_slot, read_block, read_word};
  assign of_grant = grant && !rst;
  assign of_wr_en = tree_valid[2] && !rst;

  assign reading_valid = read_valid;
  assign reading_lane = read_lane;
  assign reading_slot = read_slot;
  assign reading_block = read_block;

  // READ TREE
  logic [LANES-1:0] data_lanes;

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      data_lanes[lane] = data_valid && data_lane == 4'(lane);

  merge_tree tree (.clk, .lane_valid(data_lanes), .b_rdata, .word(of_wr_data));

  // COUNTERS
  logic idle;

  assign idle = !read_valid && (next_phase != NEXT_NONE || (of_block_space && |lane_request_q));

  always_ff @(posedge clk)
    if (rst) begin
      idle_cycles <= '0;
      blocks_merged <= '0;
    end else begin
      idle_cycles <= idle_cycles + 32'(idle);
      blocks_merged <= blocks_merged + 32'(last_read);
    end

endmodule
