// Time-shared block builder of one lane with its triplicated context memory.
module block_builder
  import builder_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0]      lane_index,
  input  logic [15:0]     flush_limit_less_one,   // flush time in frames less one, 801 or more

  // STEPS FROM THE ELINK DECODER
  input  logic            step_valid,
  input  logic [1:0]      char_slot,
  input  logic            frame_tick,
  input  logic            slot_restart,
  input  logic            lane_realigned,
  input  logic            slot_realigned,
  input  logic            char_valid,
  input  logic [7:0]      char_byte,
  input  logic            char_k,
  input  logic            char_error,
  input  logic            char_rs_bad,

  // LANE BUFFER PORT A
  output logic            a_en,
  output logic            a_we,
  output logic [10:0]     a_addr,
  output logic [71:0]     a_wdata,

  // RING POINTERS
  output logic [3:0][2:0] wr_ptr_a,
  output logic [3:0][2:0] wr_ptr_b,
  output logic [3:0][2:0] wr_ptr_c,
  input  logic [3:0][2:0] rd_ptr_a,
  input  logic [3:0][2:0] rd_ptr_b,
  input  logic [3:0][2:0] rd_ptr_c,

  // SCRUBBER READ DATA
  input  logic [71:0]     a_rdata,

  // EVENTS
  output logic            ecc_corrected,       // context or scrubbed word corrected
  output logic            ecc_uncorrectable,
  output logic            overflow_valid,
  output logic [5:0]      overflow_elink,
  output logic [15:0]     overflow_sequence,
  output logic            chunk_closed,        // stage 2 of a step, combinational
  output logic            block_closed
);

  localparam logic [15:0] BLOCK_MARKER = 16'hB10C;
  localparam logic [7:0]  SOP = 8'h3C, EOP = 8'hDC, IDLE = 8'hBC;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] copy_wr_ptr(input builder_state_t state, input logic [1:0] slot);
    logic [3:0][2:0] pointers;
    logic [2:0]      pointer;
    pointers = state.wr_ptr;
    pointer = pointers[slot];
    return pointer[1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [BUILDER_BITS-1:0] state_a, state_b, state_c, voted;
  builder_state_t          s, state_copy_a, state_copy_b, state_copy_c;
  logic [2:0]              port_use;
  logic [1:0]              port_slot;
  logic [6:0]              port_word;
  logic                    port_pop;
  logic                    front_issue;
  logic                    scrub_hit;
  logic                    scrub_fix;
  logic                    queue_take;
  logic [1:0]              head_slot, next_slot;
  logic [1:0]              header_one_slot, header_two_slot;
  logic [63:0]             scrub_data;

  vote3 #(.WIDTH(BUILDER_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(voted));

  assign s = builder_state_t'(voted);
  assign state_copy_a = builder_state_t'(state_a);
  assign state_copy_b = builder_state_t'(state_b);
  assign state_copy_c = builder_state_t'(state_c);

  // Every copy's own pointers leave on the merge side.
  assign wr_ptr_a = state_copy_a.wr_ptr;
  assign wr_ptr_b = state_copy_b.wr_ptr;
  assign wr_ptr_c = state_copy_c.wr_ptr;

  // RING VIEW
  // Each copy of rd_ptr is registered on its own and the three are voted at
  // use, so the view of a release is one cycle late.
  logic [3:0][2:0] wr_ptr, rd_view;
  logic [3:0][2:0] rd_copy_a, rd_copy_b, rd_copy_c;
  logic [3:0]      fresh;

  always_ff @(posedge clk)
    if (reset) begin
      rd_copy_a <= '0;
      rd_copy_b <= '0;
      rd_copy_c <= '0;
    end else begin
      rd_copy_a <= rd_ptr_a;
      rd_copy_b <= rd_ptr_b;
      rd_copy_c <= rd_ptr_c;
    end

  vote3 #(.WIDTH(12)) rd_voter (.a(rd_copy_a), .b(rd_copy_b), .c(rd_copy_c), .q(rd_view));

  assign wr_ptr = s.wr_ptr;
  assign fresh  = s.fresh;

  // Icarus cannot select within a variably indexed element, so the
  // elements used below get names of their own.
  logic [2:0] scrub_view;
  logic [2:0] scrub_wr_ptr;
  logic [1:0] scrub_slot;
  logic [1:0] scrub_block;

  assign scrub_slot   = s.scrub_address[10:9];
  assign scrub_block  = s.scrub_address[8:7];
  assign scrub_view   = rd_view[scrub_slot];
  assign scrub_wr_ptr = wr_ptr[scrub_slot];

  // SECDED CORRECTION
  // The syndrome of a scrubbed word is taken by re-encoding its data, and the
  // bit it names is flipped here.
  function automatic logic [63:0] flip_mask(input logic [6:0] syndrome);
    logic [63:0] mask;
    int          index;
    mask  = '0;
    index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = syndrome == 7'(position);
        index++;
      end
    end
    return mask;
  endfunction

  // CONTEXT READ
  // The control fields are held in three copies and voted as they are read.
  // Stage 2 writes them back, so a step two cycles behind one of its own
  // slot finds every field already written.
  logic                    s2_valid, s3_valid;
  logic [1:0]              s2_slot;
  logic [CONTEXT_BITS-1:0] next_context;
  logic                    context_write;
  logic [CONTEXT_BITS-1:0] control_a, control_b, control_c, control_read;

  assign context_write = s2_valid && !reset;

  tmr_memory #(.WIDTH(CONTEXT_BITS), .DEPTH(4)) context_copy_a (
    .clk, .write(context_write), .write_address(s2_slot), .write_data(next_context),
    .read_address(char_slot), .read_data(control_a));
  tmr_memory #(.WIDTH(CONTEXT_BITS), .DEPTH(4)) context_copy_b (
    .clk, .write(context_write), .write_address(s2_slot), .write_data(next_context),
    .read_address(char_slot), .read_data(control_b));
  tmr_memory #(.WIDTH(CONTEXT_BITS), .DEPTH(4)) context_copy_c (
    .clk, .write(context_write), .write_address(s2_slot), .write_data(next_context),
    .read_address(char_slot), .read_data(control_c));

  vote3 #(.WIDTH(CONTEXT_BITS)) context_voter (.a(control_a), .b(control_b), .c(control_c),
                                               .q(control_read));

  // STEP PIPELINE
  // Stage 1 reads the context and plans the step, stage 2 applies it in
  // block_step and writes the context back, stage 3 queues the bundle.
  context_t                s2_control;
  context_t                read_fields;
  logic                    read_flush_due, read_near_end, read_last_byte;
  logic [2:0]              step_space;
  logic                    space_none;
  step_plan_t              plan_full, plan_room;
  step_plan_t              step_plan, s2_plan, s2_decided;
  logic                    s2_start;
  logic                    s2_space_none, s2_space_one, s2_near_end, s2_last_byte;
  logic                    s2_tick, s2_lane_realigned, s2_slot_realigned;
  logic                    s2_char_rs_bad;
  logic [7:0]              s2_char_byte;
  logic [7:0]              word_write;
  logic [7:0][7:0]         word_bytes;
  logic [1:0]              lane0_entry;
  logic [BUNDLE_BITS-1:0]  next_bundle, s3_bundle;
  /* verilator lint_off UNUSEDSIGNAL */
  bundle_t                 s3_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    s3_push;
  logic [1:0]              overflow_slot;
  logic                    next_overflow;
  logic                    step_chunk_end;
  logic [15:0]             next_overflow_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= step_valid;
    end
    s2_slot           <= char_slot;
    s2_tick           <= frame_tick;
    s2_lane_realigned <= lane_realigned;
    s2_slot_realigned <= slot_realigned;
    s2_char_byte      <= char_byte;
    s2_char_rs_bad    <= char_rs_bad;
    s2_start          <= step_plan.start;
    s2_space_none     <= space_none;
    s2_space_one      <= step_space <= 3'd1;
  end

  // A fresh slot is cleared through the register reset, which keeps it out
  // of the plan. On a cleared context every decision but the SOP is idle.
  // A closed block reaches block_step with age 0 and used 8, and so does the
  // age of a block that a restart opened late until its trailer is written,
  // so block_step clears neither field. The stored age of such a block is
  // stale, which is why the flush test skips it.
  always_ff @(posedge clk)
    if (fresh[char_slot]) begin
      s2_control      <= '0;
      s2_control.used <= 11'd8;
      s2_decided      <= '0;
      s2_near_end     <= 1'b0;
      s2_last_byte    <= 1'b0;
    end else begin
      s2_control      <= read_fields;
      if (!read_fields.open || read_fields.used[10])
        s2_control.age <= '0;
      if (!read_fields.open)
        s2_control.used <= 11'd8;
      s2_decided      <= step_plan;
      s2_near_end     <= read_near_end;
      s2_last_byte    <= read_last_byte;
    end

  always_comb begin
    s2_plan       = s2_decided;
    s2_plan.start = s2_start;
  end

  assign read_fields = context_t'(control_read);

  // An open block holds at most 1021 bytes, so near the end, used 1021 is the
  // only count with bits 1:0 at 01.
  always_comb begin
    read_flush_due = read_fields.age >= flush_limit_less_one && !read_fields.used[10];
    read_near_end  = read_fields.open && &read_fields.used[9:2];
    read_last_byte = read_near_end && read_fields.used[1:0] == 2'b01;
  end

  // Clean blocks from the filling one on, 0 to 4. The sequence number counts
  // the slot's closed blocks, so its low bits are the fill pointer, and a
  // close has moved it by the slot's next step.
  logic [2:0] step_view;

  assign step_view  = rd_view[char_slot];
  assign step_space = step_view + 3'd4 - read_fields.sequence_number[2:0];

  // The ring view arrives late through its voter and the slot multiplexer,
  // so the plan is made for both outcomes and the space test selects last.
  // No space is an equality test, since 4 - x is 0 only for x = 4 mod 8.
  assign space_none = step_view == (read_fields.sequence_number[2:0] ^ 3'd4);

  assign plan_full = plan_step(read_fields, frame_tick, slot_restart, char_valid, char_k, char_error,
                               char_rs_bad, !char_error && char_k && char_byte == SOP,
                               char_k && char_byte == EOP, char_byte == IDLE, 1'b1, read_flush_due);
  assign plan_room = plan_step(read_fields, frame_tick, slot_restart, char_valid, char_k, char_error,
                               char_rs_bad, !char_error && char_k && char_byte == SOP,
                               char_k && char_byte == EOP, char_byte == IDLE, 1'b0, read_flush_due);
  assign step_plan = space_none ? plan_full : plan_room;

  block_step step (
    .context_in(s2_control), .plan(s2_plan), .slot(s2_slot), .frame_tick(s2_tick),
    .lane_realigned(s2_lane_realigned), .slot_realigned(s2_slot_realigned),
    .char_byte(s2_char_byte), .char_rs_bad(s2_char_rs_bad), .space_none(s2_space_none),
    .space_one(s2_space_one), .near_end(s2_near_end), .last_byte(s2_last_byte),
    .context_out(next_context), .word_write, .word_bytes, .lane0_entry, .bundle(next_bundle),
    .overflow(next_overflow),
    .overflow_sequence(next_overflow_sequence), .chunk_end(step_chunk_end)
  );

  assign chunk_closed = s2_valid && step_chunk_end;

  assign s3_fields   = bundle_t'(s3_bundle);
  assign s3_push     = s3_fields.word_valid || s3_fields.second_valid || s3_fields.close;

  // The lane index is fixed, so only the slot is registered.
  assign overflow_elink = {lane_index, overflow_slot};

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid       <= 1'b0;
      overflow_valid <= 1'b0;
    end else begin
      s3_valid       <= s2_valid;
      overflow_valid <= s2_valid && next_overflow;
    end
    s3_bundle         <= next_bundle;
    overflow_slot     <= s2_slot;
    overflow_sequence <= next_overflow_sequence;
  end

  assign block_closed = s3_valid && s3_fields.close;

  // CONTROL COPIES
  builder_state_t n;

  tmr_register #(.WIDTH(BUILDER_BITS), .RESET(builder_reset())) copy_a (.clk, .reset, .next(n),
                                                                        .state_q(state_a));
  tmr_register #(.WIDTH(BUILDER_BITS), .RESET(builder_reset())) copy_b (.clk, .reset, .next(n),
                                                                        .state_q(state_b));
  tmr_register #(.WIDTH(BUILDER_BITS), .RESET(builder_reset())) copy_c (.clk, .reset, .next(n),
                                                                        .state_q(state_c));

  // NEXT STATE
  logic [3:0][2:0] next_wr_ptr;
  logic [3:0]      next_fresh;
  logic            timer_due;

  assign timer_due = s.scrub_timer == SCRUB_DUE;

  always_comb begin
    n = s;
    next_wr_ptr = s.wr_ptr;
    next_fresh  = s.fresh;

    // header on its way to the RAM
    // wr_ptr steps at the edge that ends the header's RAM write cycle.
    n.header_one = port_use == PORT_HEADER;
    n.header_two = s.header_one;
    if (s.header_two)
      next_wr_ptr[header_two_slot] = next_wr_ptr[header_two_slot] + 3'd1;

    // step pipeline
    if (s2_valid)
      next_fresh[s2_slot] = 1'b0;
    n.tail = s.tail + {4'd0, s3_valid && s3_push};

    // port A
    case (port_use)
      PORT_WORD, PORT_SECOND: begin
        n.part = (port_use == PORT_SECOND) ? 2'd1 : 2'd2;
      end
      PORT_SCRUB_READ: begin
        n.scrub_phase     = SCRUB_ISSUE;
        n.scrub_cancelled = 1'b0;
      end
      PORT_SCRUB_WRITE: begin
        n.scrub_phase = SCRUB_NEXT;
      end
      default: ;
    endcase

    // front bundle
    if (port_pop) begin
      n.front_valid = 1'b0;
      n.part        = 2'd0;
    end
    n.head = s.head + {4'd0, queue_take};
    if (queue_take)
      n.front_valid = 1'b1;

    // The header hold of the next front bundle is decided here, one cycle
    // early, so that the take starts from a register. A front that stays has
    // not issued a header, so only the older header can hold it.
    next_slot    = queue_take ? head_slot : port_slot;
    n.front_held = (port_use == PORT_HEADER && port_slot == next_slot)
                   || (s.header_one && header_one_slot == next_slot);

    // scrubber
    if (!timer_due)
      n.scrub_timer = {s.scrub_timer[6:0],
                       s.scrub_timer[7] ^ s.scrub_timer[5] ^ s.scrub_timer[4] ^ s.scrub_timer[3]};
    if (port_use == PORT_SCRUB_READ)
      n.scrub_timer = SCRUB_START;
    case (s.scrub_phase)
      SCRUB_ISSUE: n.scrub_phase = SCRUB_READ;
      SCRUB_READ:  n.scrub_phase = SCRUB_LATCH;
      SCRUB_LATCH: n.scrub_phase = SCRUB_LOAD;
      SCRUB_LOAD:  n.scrub_phase = SCRUB_CHECK;
      SCRUB_CHECK: if (!front_issue) n.scrub_phase = SCRUB_ENCODE;
      SCRUB_ENCODE: n.scrub_phase = SCRUB_DECIDE;
      SCRUB_DECIDE: n.scrub_phase = (scrub_fix && !s.scrub_cancelled && !scrub_hit) ? SCRUB_HOLD
                                                                                     : SCRUB_NEXT;
      SCRUB_HOLD:  if (s.scrub_cancelled) n.scrub_phase = SCRUB_NEXT;
      default: ;
    endcase
    if (scrub_hit && s.scrub_phase != SCRUB_IDLE)
      n.scrub_cancelled = 1'b1;
    n.write_hit = front_issue && port_slot == scrub_slot && scrub_wr_ptr[1:0] == scrub_block
                  && port_word == s.scrub_address[6:0];

    // The address steps in a phase of its own, which keeps the port decision
    // off its adder. The next read waits for the timer anyway.
    n.scrub_address = s.scrub_address + {10'd0, s.scrub_phase == SCRUB_NEXT};
    if (s.scrub_phase == SCRUB_NEXT)
      n.scrub_phase = SCRUB_IDLE;

    n.wr_ptr = next_wr_ptr;
    n.fresh  = next_fresh;
  end

  // WRITE QUEUE
  // Bundles wait here for port A in step order, so the words of a block
  // always reach the buffer before its header. A bundle writes its second
  // word, then its data word, then its header. The oldest one is the front
  // bundle, the entry before head.
  //
  // The slot and the valid and close bits steer port A and the ring
  // pointers, so they are held in three copies. Each copy's front bits are
  // registered on their own and voted after the register. The word index
  // and the data fields are data and are read straight from the memory,
  // except the low four bits of the used count. They choose the lanes of a
  // block's last word and are registered with the steering bits to keep the
  // queue memory off the path into the port data.
  logic [3:0]                  write_entry, front_entry;
  logic                        queue_write;
  logic [QUEUE_STEER_BITS-1:0] next_steer, steer_a, steer_b, steer_c, front_steer;
  logic [QUEUE_STEER_BITS-1:0] front_a, front_b, front_c;
  logic [QUEUE_DATA_BITS-5:0]  queue_data [16];
  logic [3:0]                  queue_low [16];
  logic [QUEUE_DATA_BITS-5:0]  front_data;
  logic [3:0]                  front_low;
  bundle_t                     front;

  assign write_entry = s.tail[3:0];
  assign queue_write = s3_valid && s3_push;
  assign next_steer  = s3_bundle[BUNDLE_BITS-1 -: QUEUE_STEER_BITS];

  tmr_memory #(.WIDTH(QUEUE_STEER_BITS), .DEPTH(16)) queue_copy_a (
    .clk, .write(queue_write), .write_address(write_entry), .write_data(next_steer),
    .read_address(s.head[3:0]), .read_data(steer_a));
  tmr_memory #(.WIDTH(QUEUE_STEER_BITS), .DEPTH(16)) queue_copy_b (
    .clk, .write(queue_write), .write_address(write_entry), .write_data(next_steer),
    .read_address(s.head[3:0]), .read_data(steer_b));
  tmr_memory #(.WIDTH(QUEUE_STEER_BITS), .DEPTH(16)) queue_copy_c (
    .clk, .write(queue_write), .write_address(write_entry), .write_data(next_steer),
    .read_address(s.head[3:0]), .read_data(steer_c));

  always_ff @(posedge clk)
    if (queue_take) begin
      front_a   <= steer_a;
      front_b   <= steer_b;
      front_c   <= steer_c;
      front_low <= queue_low[s.head[3:0]];
    end

  vote3 #(.WIDTH(QUEUE_STEER_BITS)) queue_voter (.a(front_a), .b(front_b), .c(front_c),
                                                 .q(front_steer));

  vote3 #(.WIDTH(2)) head_voter (.a(steer_a[QUEUE_STEER_BITS-1 -: 2]),
                                 .b(steer_b[QUEUE_STEER_BITS-1 -: 2]),
                                 .c(steer_c[QUEUE_STEER_BITS-1 -: 2]), .q(head_slot));

  always_ff @(posedge clk)
    if (queue_write) begin
      queue_data[write_entry] <= s3_bundle[QUEUE_DATA_BITS-1:4];
      queue_low[write_entry]  <= s3_bundle[3:0];
    end

  assign front_entry = s.head[3:0] - 4'd1;
  assign front_data  = queue_data[front_entry];

  assign front = bundle_t'({front_steer, front_data, front_low});

  // The entry before head is read while it is the front, so a write meets it
  // only with 16 bundles waiting, and the worst frame leaves far fewer.
  assign queue_take = s.head != s.tail && (!s.front_valid || port_pop);

  initial begin
    for (int entry = 0; entry < 16; entry++) begin
      queue_data[entry] = '0;
      queue_low[entry]  = '0;
    end
    front_low = '0;
    front_a = '0;
    front_b = '0;
    front_c = '0;
  end

  // WORD MEMORY
  // Four entries per slot, written a byte lane at a time by stage 2 and read
  // whole by port A when the word is written to the buffer. Each lane has its
  // own write address, because lane 0 may take the first byte of the next
  // entry. A slot comes back to an entry only after three more words, and
  // its queued word has left by then (see the write queue).
  logic [3:0]      word_entry;
  logic [63:0]     word_read;

  assign word_entry = {front.slot, front.cursor};

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    logic [7:0] memory [16];
    logic [3:0] lane_entry;

    assign lane_entry = {s2_slot, (lane == 0) ? lane0_entry : s2_control.cursor};

    always_ff @(posedge clk)
      if (context_write && word_write[lane])
        memory[lane_entry] <= word_bytes[lane];

    assign word_read[8*lane +: 8] = memory[word_entry];

    initial
      for (int entry = 0; entry < 16; entry++)
        memory[entry] = '0;
  end

  // PORT A SCHEDULE
  // Queue first, then the scrubber. Nothing of slot k is scheduled while its
  // header is on the way to the RAM. A write-back never follows a builder
  // write directly, because that write's cancel reaches the copies one cycle
  // late.
  logic [3:0]  header_busy;
  logic [2:0]  scrub_offset;
  logic        scrub_closed;
  logic        late_hit;
  logic        issue_we;

  always_comb begin
    for (int k = 0; k < 4; k++)
      header_busy[k] = (s.header_one && header_one_slot == 2'(k))
                       || (s.header_two && header_two_slot == 2'(k));
  end

  assign scrub_offset = {1'b0, scrub_block - scrub_view[1:0]};
  assign scrub_closed = scrub_offset < scrub_wr_ptr - scrub_view;

  // The closed test is taken a cycle early to keep the ring pointers out of
  // the schedule. A header on the way holds it one cycle more, so the step of
  // wr_ptr that ends the header is never missed.
  logic scrub_blocked;

  always_ff @(posedge clk)
    scrub_blocked <= scrub_closed || header_busy[scrub_slot];

  // The front bundle's part is chosen apart from the scrubber, so that data
  // and address depend only on whether the front may go. Both are don't-care
  // while the port is idle.
  logic [2:0] front_use;
  logic       front_pop;

  assign front_issue = s.front_valid && !s.front_held;

  always_comb begin
    front_use = PORT_HEADER;
    front_pop = 1'b1;
    port_word = '0;
    if (front.second_valid && s.part == 2'd0) begin
      front_use = PORT_SECOND;
      port_word = front.used[9:3];
      front_pop = !front.word_valid && !front.close;
    end else if (front.word_valid && s.part != 2'd2) begin
      front_use = PORT_WORD;
      port_word = front.word_index;
      front_pop = !front.close;
    end

    port_slot = front.slot;
    port_pop  = front_issue && front_pop;
    port_use  = PORT_IDLE;
    if (front_issue) begin
      port_use = front_use;
    end else if (s.scrub_phase == SCRUB_IDLE && timer_due) begin
      port_use = PORT_SCRUB_READ;
    end else if (s.scrub_phase == SCRUB_HOLD && !s.scrub_cancelled && !issue_we
                 && !scrub_blocked) begin
      port_use = PORT_SCRUB_WRITE;
    end
  end

  // PORT A PIPELINE
  // Decision, then data and address, then SECDED encode at the RAM port.
  // The address is registered once per control copy and voted at the RAM.
  logic [63:0] port_data, issue_data;
  logic        issue_en;
  logic [10:0] issue_a, issue_b, issue_c;
  logic [10:0] address_a_q, address_b_q, address_c_q;
  logic [71:0] port_encoded;

  // The last word of a closed block keeps only the lanes before its used
  // count. The later lanes of its entry are stale.
  logic [7:0] lane_keep;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      lane_keep[lane] = !front.close || front.second_valid || front.used[2:0] == 3'd0
                        || 3'(lane) < front.used[2:0];

  logic [7:0]  word_lanes;
  logic        header_select, second_select, scrub_select;
  logic [63:0] header_data;

  assign header_data = {BLOCK_MARKER, 5'd0, front.used, front.sequence_number, 4'd0,
                        front.flags, 2'd0, lane_index, front.slot};

  // An AND-OR with one select per source and lane, because the multiplexer
  // form mapped to a third LUT4 on most data bits.
  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      word_lanes[lane] = front_issue && front_use == PORT_WORD && lane_keep[lane];
    header_select = front_issue && front_use == PORT_HEADER;
    second_select = front_issue && front_use == PORT_SECOND;
    scrub_select  = !front_issue;
    for (int lane = 0; lane < 8; lane++)
      port_data[8*lane +: 8] = (word_read[8*lane +: 8] & {8{word_lanes[lane]}})
                               | (header_data[8*lane +: 8] & {8{header_select}})
                               | (scrub_data[8*lane +: 8] & {8{scrub_select}});
    port_data[7:0] = port_data[7:0] | (front.second_byte & {8{second_select}});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_en <= 1'b0;
      issue_we <= 1'b0;
      a_en     <= 1'b0;
      a_we     <= 1'b0;
    end else begin
      issue_en <= port_use != PORT_IDLE;
      issue_we <= port_use != PORT_IDLE && port_use != PORT_SCRUB_READ;
      a_en     <= issue_en;
      a_we     <= issue_we;
    end
    issue_data <= port_data;
    if (front_issue) begin
      issue_a <= {port_slot, copy_wr_ptr(state_copy_a, port_slot), port_word};
      issue_b <= {port_slot, copy_wr_ptr(state_copy_b, port_slot), port_word};
      issue_c <= {port_slot, copy_wr_ptr(state_copy_c, port_slot), port_word};
    end else begin
      issue_a <= state_copy_a.scrub_address;
      issue_b <= state_copy_b.scrub_address;
      issue_c <= state_copy_c.scrub_address;
    end
    address_a_q <= issue_a;
    address_b_q <= issue_b;
    address_c_q <= issue_c;
    a_wdata     <= port_encoded;
  end

  secded72_encode port_encode (.data(issue_data), .word(port_encoded));

  vote3 #(.WIDTH(2)) issue_voter (.a(issue_a[10:9]), .b(issue_b[10:9]), .c(issue_c[10:9]),
                                  .q(header_one_slot));
  vote3 #(.WIDTH(11)) address_voter (.a(address_a_q), .b(address_b_q), .c(address_c_q),
                                     .q(a_addr));

  // The slot of a header in flight is the slot field of its address.
  assign header_two_slot = a_addr[10:9];

  // A builder write to the word under scrub cancels the write-back one cycle
  // after it was scheduled. The compare is taken with the decision. The
  // scrub address cannot step in between while the cancel matters, because
  // it steps only in SCRUB_NEXT, which is followed by SCRUB_IDLE.
  assign late_hit  = s.write_hit && s.scrub_phase != SCRUB_ISSUE;
  assign scrub_hit = late_hit;

  // SCRUB CHECK
  // The word is registered straight off the RAM and its data copied to the
  // scrub data register. The port encoder re-encodes that data in the first
  // cycle without a front bundle, and two cycles later the write register
  // holds the new check bits, so the syndrome and the decision come from it
  // and the stored word. A corrected data bit is flipped in the scrub data
  // register, which is written back through the same encoder.
  logic [71:0] scrub_word;
  logic [7:0]  scrub_syndrome;        // parity error, then position
  logic        scrub_single, scrub_double;

  always_ff @(posedge clk)
    if (s.scrub_phase == SCRUB_LATCH)
      scrub_word <= a_rdata;

  assign scrub_syndrome[6:0] = scrub_word[70:64] ^ a_wdata[70:64];
  assign scrub_syndrome[7]   = scrub_word[71] ^ a_wdata[71] ^ ^scrub_syndrome[6:0];
  assign scrub_single   = scrub_syndrome[7] && scrub_syndrome[6:0] < 7'd72;
  assign scrub_double   = scrub_syndrome[7] ? scrub_syndrome[6:0] >= 7'd72
                                            : scrub_syndrome[6:0] != 7'd0;

  always_ff @(posedge clk)
    if (s.scrub_phase == SCRUB_LOAD || s.scrub_phase == SCRUB_DECIDE)
      scrub_data <= scrub_word[63:0]
                    ^ (flip_mask(scrub_syndrome[6:0]) & {64{s.scrub_phase == SCRUB_DECIDE}});

  assign scrub_fix = s.scrub_phase == SCRUB_DECIDE && scrub_single;

  // UPSET COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected     <= scrub_fix;
      ecc_uncorrectable <= s.scrub_phase == SCRUB_DECIDE && scrub_double;
    end
  end

endmodule
