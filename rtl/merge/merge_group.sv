// Ring read pointers, registered grant answer and read data stage of four lanes of the merge.
module merge_group
  import merge_pkg::*;
#(
  parameter logic [1:0] GROUP = 2'd0
) (
  input  logic                        clk,
  input  logic                        rst,

  // RING POINTERS
  input  logic [GROUP_ELINKS*3-1:0]   wr_ptr_a,
  input  logic [GROUP_ELINKS*3-1:0]   wr_ptr_b,
  input  logic [GROUP_ELINKS*3-1:0]   wr_ptr_c,
  output logic [GROUP_ELINKS*3-1:0]   rd_ptr_a,
  output logic [GROUP_ELINKS*3-1:0]   rd_ptr_b,
  output logic [GROUP_ELINKS*3-1:0]   rd_ptr_c,

  // VOTED ARBITER STATE
  input  logic                        read_valid,
  input  logic                        read_final,
  input  logic [3:0]                  read_lane,
  input  logic [1:0]                  read_slot,
  input  logic [GROUP_LANES-1:0]      lane_mask,
  input  logic [1:0]                  slot_round,

  output logic [ANSWER_BITS-1:0]      answer,

  // READ DATA
  input  logic [GROUP_LANES*72-1:0]   b_rdata,         // zero from every lane not read
  output logic [71:0]                 word             // zero unless a lane of the group was read
);

  // COPIES
  logic [GROUP_STATE_BITS-1:0] state_a, state_b, state_c, state_next;

  tmr_register #(.WIDTH(GROUP_STATE_BITS)) copy_a (
    .clk, .reset(rst), .next(state_next), .state_q(state_a)
  );
  tmr_register #(.WIDTH(GROUP_STATE_BITS)) copy_b (
    .clk, .reset(rst), .next(state_next), .state_q(state_b)
  );
  tmr_register #(.WIDTH(GROUP_STATE_BITS)) copy_c (
    .clk, .reset(rst), .next(state_next), .state_q(state_c)
  );

  assign rd_ptr_a = state_a[GROUP_STATE_BITS-1 -: GROUP_ELINKS*3];
  assign rd_ptr_b = state_b[GROUP_STATE_BITS-1 -: GROUP_ELINKS*3];
  assign rd_ptr_c = state_c[GROUP_STATE_BITS-1 -: GROUP_ELINKS*3];

  // VOTED STATE
  logic [GROUP_STATE_BITS-1:0] state;
  logic [GROUP_ELINKS*3-1:0]   rd_ptr;
  logic [GROUP_ELINKS-1:0]     waiting_q;          // closed block, slot not under read
  logic [GROUP_LANES-1:0]      lane_waiting_q;
  logic [2*GROUP_LANES-1:0]    lane_slot_q;        // first waiting slot from slot_round on
  logic [2*GROUP_LANES-1:0]    lane_block_q;       // its ring block
  logic [GROUP_LANES-1:0]      lane_mask_q;
  logic [1:0]                  slot_round_q;

  vote3 #(.WIDTH(GROUP_STATE_BITS)) state_voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  assign {rd_ptr, waiting_q, lane_waiting_q, lane_slot_q, lane_block_q, lane_mask_q, slot_round_q,
          answer} = state;

  // REQUESTS
  // A slot waits while the voted wr_ptr differs from rd_ptr and it is not the
  // slot under read, so its block in flight is never granted a second time.
  // The exclusion and the pointers are taken in the same cycle, so a release
  // shows up in both at once.
  logic [GROUP_ELINKS*3-1:0] wr_ptr;
  logic [GROUP_LANES-1:0]    lane_read;
  logic [SLOTS-1:0]          slot_read;
  logic [GROUP_ELINKS-1:0]   waiting_next;

  vote3 #(.WIDTH(GROUP_ELINKS * 3)) wr_voter (.a(wr_ptr_a), .b(wr_ptr_b), .c(wr_ptr_c), .q(wr_ptr));

  always_comb begin
    for (int lane = 0; lane < GROUP_LANES; lane++)
      lane_read[lane] = read_valid && read_lane == {GROUP, 2'(lane)};
    for (int slot = 0; slot < SLOTS; slot++)
      slot_read[slot] = read_slot == 2'(slot);
  end

  always_comb
    for (int elink = 0; elink < GROUP_ELINKS; elink++)
      waiting_next[elink] = wr_ptr[3*elink +: 3] != rd_ptr[3*elink +: 3]
                            && !(lane_read[elink / SLOTS] && slot_read[elink % SLOTS]);

  // POINTER STEPS
  // rd_ptr steps at the edge that ends the cycle in which word 127 is read.
  logic [GROUP_ELINKS*3-1:0] rd_ptr_next;

  always_comb
    for (int elink = 0; elink < GROUP_ELINKS; elink++) begin
      logic step;

      step = read_final && lane_read[elink / SLOTS] && slot_read[elink % SLOTS];
      rd_ptr_next[3*elink +: 3] = rd_ptr[3*elink +: 3]
          ^ {step && rd_ptr[3*elink + 1] && rd_ptr[3*elink], step && rd_ptr[3*elink], step};
    end

  // ANSWER
  // Two stages. Each lane first takes its slot from slot_round on and the
  // ring block of that slot. The group then takes its lowest waiting lane
  // after the last start, else its lowest waiting lane.
  logic [GROUP_LANES-1:0]   lane_waiting_next;
  logic [2*GROUP_LANES-1:0] lane_slot_next, lane_block_next;

  always_comb
    for (int index = 0; index < GROUP_LANES; index++) begin
      lane_waiting_next[index] = |waiting_q[SLOTS*index +: SLOTS];
      lane_slot_next[2*index +: 2] = slot_pick(waiting_q[SLOTS*index +: SLOTS], slot_round_q);
      lane_block_next[2*index +: 2] = '0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (lane_slot_next[2*index +: 2] == 2'(slot))
          lane_block_next[2*index +: 2] = rd_ptr[3*(SLOTS*index + slot) +: 2];
    end

  logic [GROUP_LANES-1:0] lane_hot;
  logic [1:0]             answer_slot, answer_block;
  logic [ANSWER_BITS-1:0] answer_next;

  assign lane_hot = lane_pick(lane_waiting_q, lane_mask_q);

  always_comb begin
    answer_slot = '0;
    answer_block = '0;
    for (int index = 0; index < GROUP_LANES; index++)
      if (lane_hot[index]) begin
        answer_slot = answer_slot | lane_slot_q[2*index +: 2];
        answer_block = answer_block | lane_block_q[2*index +: 2];
      end
  end

  assign answer_next = {|lane_waiting_q, |(lane_waiting_q & lane_mask_q), lane_index(lane_hot),
                        answer_slot, answer_block};

  assign state_next = {rd_ptr_next, waiting_next, lane_waiting_next, lane_slot_next,
                       lane_block_next, lane_mask, slot_round, answer_next};

  // READ DATA
  // A lane buffer clears its port-B output after every cycle without a read,
  // so the lanes are ORed here and the arbiter ORs the four group words. The
  // register has no reset or enable of its own.
  always_ff @(posedge clk)
    word <= b_rdata[0 +: 72] | b_rdata[72 +: 72] | b_rdata[144 +: 72] | b_rdata[216 +: 72];

endmodule
