// Record mux testbench: lane and held records out whole, formed as specified, in round-robin order, with group reads between them.
`timescale 1fs/1fs
module tb_record_mux;

  import fla_pkg::*;

  localparam int LANES = 16;
  localparam int SOURCES = 3;
  localparam int ALL = LANES + SOURCES;

  logic clk = 1'b0;
  always #(6930555) clk = ~clk;

  logic reset = 1'b1;
  logic record_space = 1'b0;
  bit   generating = 1'b1;

  logic [LANES-1:0]          lane_valid;
  logic [LANES-1:0][127:0]   lane_record;
  logic [LANES-1:0][63:0]    lane_group;
  logic [LANES-1:0]          lane_load, lane_hold;
  logic [SOURCES-1:0]        source_valid = '0;
  logic [SOURCES-1:0][127:0] source_record;
  logic [SOURCES-1:0]        source_ready;
  logic                      wr_en;
  logic [71:0]               wr_data;
  logic                      lane_read;
  logic [3:0]                lane_read_index = '0;
  logic                      lane_read_done;
  logic [63:0]               lane_read_data;
  logic [LANES-1:0]          lane_peek;

  record_mux #(.LANES(LANES), .SOURCES(SOURCES)) dut (
    .clk, .reset, .lane_valid, .lane_record, .lane_group, .lane_load, .lane_hold, .source_valid,
    .source_record, .source_ready, .lane_read, .lane_read_index, .lane_read_done, .lane_read_data,
    .lane_peek, .wr_en, .wr_data, .record_space
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  // Stimulus from the initial block moves 1 fs after the clock edge. With
  // --timing a process woken by the edge can update a variable before the
  // always blocks of that edge read it, which moves the stimulus a cycle early.
  task automatic next_cycle;
    @(posedge clk);
    #1;
  endtask

  // LANES
  // Each lane queues records in the lane layout, the group apart, beside the
  // full record the mux must send for it, and behaves as the lane slice's
  // record registers.
  logic [191:0] lane_queue[LANES][$];
  logic [127:0] lane_expected[LANES][$];
  int           generated[ALL];

  task automatic new_lane_record(input int lane);
    logic [127:0] layout = '0, full = '0;
    logic [63:0]  layout_group = '0;
    logic [31:0]  count = $urandom;
    logic [55:0]  data = {$urandom, $urandom};
    logic [63:0]  group = {$urandom, $urandom};
    logic [15:0]  number = 16'($urandom);
    logic [1:0]   slot = 2'($urandom);

    full[15:8] = RECORD_EVENT;
    full[39:32] = 8'(lane);
    case ($urandom_range(3))
      0: begin
        layout[31:24] = EVENT_LOCK_LOST;
        layout[71:40] = count;
      end
      1: begin
        layout[31:24] = EVENT_LOCKED;
        layout[71:40] = count;
        layout[127:72] = data;
      end
      2: begin
        layout[31:24] = EVENT_OVERFLOW;
        layout[39:32] = {6'd0, slot};
        layout[55:40] = number;
        full[39:32] = {2'd0, 4'(lane), slot};
      end
      default: begin
        layout[47:32] = number;
        layout_group = group;
        full[127:64] = group;
        full[15:8] = RECORD_SLOW_CONTROL;
        full[31:24] = 8'(lane);
        full[39:32] = number[7:0];
      end
    endcase
    full[127:40] = full[127:40] | layout[127:40];
    if (layout[31:24] != 8'd0)
      full[31:24] = layout[31:24];
    lane_queue[lane].push_back({layout_group, layout});
    lane_expected[lane].push_back(full);
    generated[lane]++;
  endtask

  logic [127:0] expected[$];     // in grant order

  // Each lane's decoder holds its last complete group, group_now, which a
  // peek loads into the group register. group_log keeps the value held in
  // each of the last 16 cycles, so a reply can be checked against any of them.
  int                      cycle = 0;
  logic [LANES-1:0][63:0]  group_now;
  logic [63:0]             group_log[LANES][16];
  logic [LANES-1:0]        group_change = '0;     // directed: a new group next cycle
  int                      group_rate = 30;       // per thousand cycles and lane

  always @(posedge clk)
    cycle <= cycle + 1;

  for (genvar n = 0; n < LANES; n++) begin : lanes
    assign lane_valid[n] = lane_queue[n].size() != 0;

    initial group_now[n] = {$urandom, $urandom};

    always @(posedge clk) begin
      if (!lane_load[n] && !lane_hold[n])
        {lane_group[n], lane_record[n]} <= '0;
      else if (lane_load[n]) begin
        if (lane_queue[n].size() == 0)
          fail($sformatf("lane %0d loaded with nothing pending", n));
        else begin
          {lane_group[n], lane_record[n]} <= lane_queue[n].pop_front();
          expected.push_back(lane_expected[n].pop_front());
        end
      end
      if (lane_peek[n])
        lane_group[n] <= group_now[n];
      if (lane_hold[n] && lane_record[n] == '0 && lane_group[n] == '0)
        fail($sformatf("lane %0d held without a load", n));
      if (generating && lane_queue[n].size() < 3 && $urandom_range(99) < 3)
        new_lane_record(n);

      group_log[n][cycle % 16] = group_now[n];
      if (group_change[n] || $urandom_range(999) < group_rate)
        group_now[n] <= {$urandom, $urandom};
    end
  end

  // HELD SOURCES
  // Byte 15 names the source and bytes 13 to 14 count its records.
  logic [15:0] source_count[SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : held
    initial source_count[s] = '0;

    always @(posedge clk) begin
      if (source_ready[s]) begin
        if (!source_valid[s])
          fail($sformatf("ready to source %0d without valid", s));
        expected.push_back(source_record[s]);
      end
      if (source_ready[s] || !source_valid[s]) begin
        source_valid[s] <= 1'b0;
        if (generating && $urandom_range(99) < 20) begin
          source_valid[s] <= 1'b1;
          source_record[s] <= {8'(8'hA0 + s), source_count[s], 8'($urandom), {3{$urandom}}};
          source_count[s] <= source_count[s] + 16'd1;
          generated[LANES + s]++;
        end
      end
    end
  end

  // ROUND ROBIN
  // A lane is loaded one cycle after its grant and a held source is ready
  // three cycles after it. The winner is the first valid source above the
  // last one granted, else the lowest valid source.
  logic [3:0][ALL-1:0] valid_before;     // [k] is the vector k+1 cycles back
  logic [3:0]          space_before;
  int                  last = 0;
  int                  grants[ALL];

  task automatic check_grant(input int source, input int back);
    logic [ALL-1:0] vector = valid_before[back - 1];
    int             winner = -1;

    if (!space_before[back - 1])
      fail($sformatf("source %0d granted without record space", source));
    for (int index = last + 1; index < ALL && winner < 0; index++)
      if (vector[index])
        winner = index;
    for (int index = 0; index < ALL && winner < 0; index++)
      if (vector[index])
        winner = index;
    if (winner != source)
      fail($sformatf("granted %0d, round robin after %0d over %b gives %0d", source, last, vector,
                     winner));
    last = source;
    grants[source]++;
  endtask

  always @(posedge clk) begin
    if (reset)
      last = 0;
    else begin
      for (int n = 0; n < LANES; n++)
        if (lane_load[n])
          check_grant(n, 1);
      for (int s = 0; s < SOURCES; s++)
        if (source_ready[s])
          check_grant(LANES + s, 3);
    end
    valid_before <= {valid_before[2:0], {source_valid, lane_valid}};
    space_before <= {space_before[2:0], record_space};
  end

  // GROUP READS
  // The requester behaves as the register file: it holds lane_read and the
  // lane until the done pulse and asks again no earlier than the third cycle
  // after a done. It keeps the request in the first cycle of a reset, because
  // the register file's decoded flag clears only at the end of that cycle,
  // and drops it from the second. request_held stretches that to more cycles.
  bit          asking = 1'b0, random_reads = 1'b1;
  int          request_held = 1;          // reset cycles in which the request stays up
  int          reset_cycles = 0;          // reset cycles before the current one
  int          quiet = 0;                 // cycles without a request since the last done
  int          read_since = -1;           // first cycle of the current request
  int          peek_cycle = -1, peek_lane = -1;
  bit          record_owed = 1'b0;        // a record waited in the first idle cycle after a read
  int          done_cycle = -100;
  int          reads = 0, reads_per_lane[LANES], wait_count[8], met_change = 0, met_held = 0;
  int          peeks = 0;

  assign lane_read = asking & (~reset | (reset_cycles < request_held));

  always @(posedge clk)
    reset_cycles <= reset ? reset_cycles + 1 : 0;

  // +eager_reads breaks that rule and asks again at once after a done, which
  // must fail the check of a record waiting behind two reads.
  bit          eager_reads = 1'b0;

  always @(posedge clk) begin
    if (lane_read_done) begin
      asking <= eager_reads & generating & random_reads;
      lane_read_index <= 4'($urandom);
      quiet = 0;
    end else if (!asking) begin
      quiet++;
      if (random_reads && generating && quiet >= 2 && $urandom_range(99) < 4) begin
        asking <= 1'b1;
        lane_read_index <= 4'($urandom);
      end
    end
  end

  int          reset_in_peek = 0;         // reset cycles that met a request in READ_LOAD
  int          read_resets = 0;           // reads held through a reset

  always @(posedge clk) begin
    // The wait bound counts from the first cycle of the request outside reset.
    if (!lane_read || reset)
      read_since = -1;
    else if (read_since < 0)
      read_since = cycle;

    if (reset && {lane_load, lane_hold, lane_peek, source_ready, lane_read_done, wr_en} != '0)
      fail($sformatf("outputs during reset: load %b hold %b peek %b ready %b done %b write %b",
                     lane_load, lane_hold, lane_peek, source_ready, lane_read_done, wr_en));
    if (reset && lane_read && dut.phase == 3'd5)
      reset_in_peek++;

    // peek: one lane, the requested one, only with a request and out of reset
    if (lane_peek != '0) begin
      peeks++;
      if (reset)
        fail($sformatf("peek %b during reset", lane_peek));
      else if (!lane_read)
        fail($sformatf("peek %b without a request", lane_peek));
      else if (lane_peek != (LANES'(1) << lane_read_index))
        fail($sformatf("peek %b for a read of lane %0d", lane_peek, lane_read_index));
      if (lane_load != '0 || lane_hold != '0)
        fail($sformatf("peek %b beside load %b and hold %b", lane_peek, lane_load, lane_hold));
      if (record_owed)
        fail("read granted ahead of a record that waited after the read before");
      peek_cycle = cycle;
      peek_lane = int'(lane_read_index);
    end

    if (lane_load != '0 || source_ready != '0)
      record_owed = 1'b0;

    // done: two cycles after the peek, with the group of the peek cycle
    if (lane_read_done) begin
      if (reset)
        fail("done during reset");
      else if (!lane_read)
        fail("done without a request");
      else begin
        logic [63:0] sampled, earlier, later;
        int          wait_cycles;

        sampled = group_log[lane_read_index][(cycle - 2) % 16];
        earlier = group_log[lane_read_index][(cycle - 3) % 16];
        later = group_log[lane_read_index][(cycle - 1) % 16];
        wait_cycles = cycle - read_since;
        if (peek_cycle != cycle - 2 || peek_lane != int'(lane_read_index))
          fail($sformatf("done for lane %0d, peek of lane %0d %0d cycles before", lane_read_index,
                         peek_lane, cycle - peek_cycle));
        if (lane_read_data != sampled)
          fail($sformatf("read of lane %0d returned %h, group two cycles before %h (three %h, one %h)",
                         lane_read_index, lane_read_data, sampled, earlier, later));
        if (wait_cycles < 3 || wait_cycles > 7)
          fail($sformatf("read of lane %0d done %0d cycles after its request", lane_read_index,
                         wait_cycles));
        else
          wait_count[wait_cycles]++;
        if (earlier != sampled || later != sampled)
          met_change++;
        if (last >= LANES && source_valid[last - LANES])
          met_held++;
        reads++;
        reads_per_lane[lane_read_index]++;
        done_cycle = cycle;
        read_since = -1;
      end
    end

    // The first idle cycle after a read is the second after its done.
    if (cycle == done_cycle + 1 && !reset && record_space && {source_valid, lane_valid} != '0)
      record_owed = 1'b1;
    if (reset)
      record_owed = 1'b0;
  end

  // Directed read of one lane, asked two cycles after the call. The lane's
  // group changes so that the new one is held from change_after cycles after
  // the request on, and a lane record may be granted in the cycle before
  // the request. The read is expected done done_after cycles after the
  // request, sampling the group sampled_after cycles after it.
  task automatic directed_read(input int lane, input int change_after, input int record_lane,
                               input int done_after, input int sampled_after);
    int          origin, done_seen;
    logic [63:0] old_group, new_group, returned;

    #1;
    origin = cycle;
    done_seen = -1;
    old_group = group_now[lane];
    new_group = group_now[lane];
    for (int step = 0; step < 16 && done_seen < 0; step++) begin
      if (step == 1 && record_lane >= 0)
        new_lane_record(record_lane);
      if (step == 2)
        asking <= 1'b1;
      lane_read_index <= 4'(lane);
      group_change[lane] = (step == 2 + change_after - 1);
      if (step == 2 + change_after)
        new_group = group_now[lane];
      if (lane_read_done) begin
        done_seen = cycle - origin - 2;
        returned = lane_read_data;
      end
      @(posedge clk);
      #1;
    end
    group_change[lane] = 1'b0;
    if (done_seen < 0)
      fail($sformatf("directed read of lane %0d not done", lane));
    else if (done_seen != done_after)
      fail($sformatf("directed read of lane %0d done after %0d cycles, expected %0d", lane,
                     done_seen, done_after));
    else if (returned !== ((change_after <= sampled_after) ? new_group : old_group)
             || old_group == new_group)
      fail($sformatf("directed read of lane %0d, new group from %0d cycles after the request, returned %h, old %h, new %h",
                     lane, change_after, returned, old_group, new_group));
    repeat (4) @(posedge clk);
  endtask

  task automatic drain;
    next_cycle;
    generating = 1'b0;
    record_space = 1'b1;
    while ({source_valid, lane_valid} != '0 || expected.size() != 0 || asking)
      @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  function automatic logic [LANES-1:0] one_lane(input int lane);
    return LANES'(1) << lane;
  endfunction

  // Mux outputs in the second half of the current cycle
  task automatic expect_outputs(input string where, input logic [LANES-1:0] peek, input bit done,
                                input logic [LANES-1:0] load);
    @(negedge clk);
    if (lane_peek !== peek || lane_read_done !== done || lane_load !== load || lane_hold !== '0 ||
        source_ready !== '0 || wr_en !== 1'b0)
      fail($sformatf("%s: peek %b done %b load %b hold %b ready %b write %b, expected peek %b done %b load %b",
                     where, lane_peek, lane_read_done, lane_load, lane_hold, source_ready, wr_en, peek,
                     done, load));
  endtask

  // Read held through a core reset, as with a mux reset alone. The reset
  // starts in the cycle where the read would be in phase entry (IDLE,
  // READ_LOAD, READ_TAKE, READ_DONE) and lasts length cycles. No output may
  // rise in the reset. The read restarts in the first cycle after it, ahead
  // of a lane record that waits from the start, and returns the group that
  // the lane completed in the reset. The record follows in the first idle
  // cycle.
  task automatic read_across_reset(input int entry, input int length);
    int          lane = 4 + 3 * entry, other = 15 - entry;
    logic [63:0] old_group, group;
    string       where;

    where = $sformatf("read of lane %0d held through a reset of %0d cycles from read phase %0d", lane,
                      length, entry);
    next_cycle;
    request_held = 1 << 20;
    asking = 1'b1;
    lane_read_index = 4'(lane);
    new_lane_record(other);
    for (int step = 0; step < entry; step++) begin
      expect_outputs({where, ", before the reset"}, (step == 1) ? one_lane(lane) : '0, 1'b0, '0);
      next_cycle;
    end

    old_group = group_now[lane];
    reset = 1'b1;
    group_change[lane] = 1'b1;
    for (int step = 0; step < length; step++) begin
      expect_outputs({where, ", in the reset"}, '0, 1'b0, '0);
      if (!lane_read)
        fail({where, ": request not held in the reset"});
      next_cycle;
      group_change[lane] = 1'b0;
    end

    reset = 1'b0;
    group = group_now[lane];
    if (group == old_group)
      fail({where, ": group unchanged"});
    expect_outputs({where, ", first cycle after the reset"}, '0, 1'b0, '0);
    if (!lane_read)
      fail({where, ": no request in the first cycle after the reset"});
    next_cycle;
    expect_outputs({where, ", second cycle after"}, one_lane(lane), 1'b0, '0);
    next_cycle;
    expect_outputs({where, ", third cycle after"}, '0, 1'b0, '0);
    next_cycle;
    expect_outputs({where, ", fourth cycle after"}, '0, 1'b1, '0);
    if (lane_read_data !== group)
      fail($sformatf("%s: returned %h, group after the reset %h, before it %h", where, lane_read_data,
                     group, old_group));
    next_cycle;
    expect_outputs({where, ", fifth cycle after"}, '0, 1'b0, '0);
    next_cycle;
    expect_outputs({where, ", sixth cycle after"}, '0, 1'b0, one_lane(other));
    request_held = 1;
    repeat (8) next_cycle;
    read_resets++;
  endtask

  // OUTPUT
  logic [63:0] word_data, first_half;
  logic        word_corrected, word_uncorrectable;
  bit          have_half = 1'b0;
  int          records = 0;

  secded72_decode decoder (
    .word(wr_data), .data(word_data), .corrected(word_corrected), .uncorrectable(word_uncorrectable)
  );

  // A core reset drops the record in flight, as the record FIFO is flushed
  // by the same reset.
  always @(posedge clk) begin
    if (reset) begin
      have_half = 1'b0;
      expected.delete();
    end
    if (wr_en) begin
      if (word_corrected || word_uncorrectable)
        fail("record word not clean");
      if (!have_half) begin
        first_half = word_data;
        have_half = 1'b1;
      end else begin
        have_half = 1'b0;
        records++;
        if (expected.size() == 0)
          fail($sformatf("record %h %h not expected", word_data, first_half));
        else if (expected[0] != {word_data, first_half})
          fail($sformatf("record %h %h, expected %h", word_data, first_half, expected.pop_front()));
        else
          void'(expected.pop_front());
      end
    end
  end

  // STIMULUS
  initial begin
    for (int index = 0; index < ALL; index++) begin
      generated[index] = 0;
      grants[index] = 0;
    end
    eager_reads = $test$plusargs("eager_reads");
    foreach (reads_per_lane[n])
      reads_per_lane[n] = 0;
    foreach (wait_count[n])
      wait_count[n] = 0;
    valid_before = '0;
    space_before = '0;

    repeat (5) next_cycle;
    reset = 1'b0;

    for (int round = 0; round < 40; round++) begin
      repeat (500 + $urandom_range(500)) begin
        next_cycle;
        record_space = ($urandom_range(99) < 70);
      end
      // core reset in mid-traffic, then an access in the first cycle after
      next_cycle;
      reset = 1'b1;
      record_space = 1'b1;
      repeat (1 + $urandom_range(3)) next_cycle;
      reset = 1'b0;
    end

    // DIRECTED GROUP READS
    // A group completing in each cycle from one before the request to the
    // done cycle, first with the mux idle and then behind a lane record
    // granted in the cycle before the request.
    drain;
    random_reads = 1'b0;
    group_rate = 0;
    for (int offset = -1; offset <= 3; offset++)
      for (int lane = 0; lane < LANES; lane += 5)
        directed_read(lane, offset, -1, 3, 1);

    for (int offset = 3; offset <= 7; offset++) begin
      directed_read(9, offset, offset, 7, 5);
      drain;
    end

    // A core reset in each read phase, and a read of another lane asked in
    // the first cycle after it.
    for (int phase = 0; phase < 3; phase++)
      for (int length = 1; length <= 3; length += 2) begin
        #1;
        asking <= 1'b1;
        lane_read_index <= 4'(2 + phase);
        repeat (1 + phase) @(posedge clk);
        #1;
        if ((lane_peek != '0) != (phase == 0))
          fail($sformatf("directed read of lane %0d not in read phase %0d", 2 + phase, phase));
        reset <= 1'b1;
        lane_read_index <= 4'(12 - phase);
        repeat (length) @(posedge clk);
        #1;
        reset <= 1'b0;
        #1;
        if (!lane_read)
          fail("no request in the first cycle after the reset");
        repeat (3) @(posedge clk);
        #1;
        if (!lane_read_done)
          fail($sformatf("read asked in the first cycle after a reset in read phase %0d not done in 3 cycles",
                         phase));
        while (asking)
          @(posedge clk);
        repeat (4) @(posedge clk);
      end

    // A read held through a reset from each read phase
    for (int entry = 0; entry < 4; entry++)
      for (int length = 1; length <= 3; length++)
        read_across_reset(entry, length);

    next_cycle;
    generating = 1'b0;
    record_space = 1'b1;
    repeat (3000) @(posedge clk);

    // Coverage of the read cases, which a fault in the mux could remove
    if (reads < 500)
      fail($sformatf("only %0d reads", reads));
    foreach (reads_per_lane[n])
      if (reads_per_lane[n] == 0)
        fail($sformatf("lane %0d never read", n));
    if (wait_count[3] == 0 || wait_count[7] == 0)
      fail($sformatf("read waits of 3 and 7 cycles not both seen (%0d, %0d)", wait_count[3],
                     wait_count[7]));
    if (met_change < 20)
      fail($sformatf("only %0d reads met a new group", met_change));
    if (met_held < 40)
      fail($sformatf("only %0d reads with a held source waiting", met_held));
    if (peeks < reads)
      fail($sformatf("%0d peeks for %0d reads", peeks, reads));
    if (read_resets != 12 || reset_in_peek < 3)
      fail($sformatf("%0d reads held through a reset, %0d reset cycles met a request in READ_LOAD",
                     read_resets, reset_in_peek));

    for (int index = 0; index < ALL; index++)
      if (grants[index] == 0)
        fail($sformatf("source %0d never granted", index));
    for (int n = 0; n < LANES; n++)
      if (lane_queue[n].size() != 0)
        fail($sformatf("lane %0d left %0d records", n, lane_queue[n].size()));
    if (source_valid != '0)
      fail("a held source left its record");
    if (expected.size() != 0)
      fail($sformatf("%0d records not sent", expected.size()));
    if (records < 2000)
      fail($sformatf("only %0d records", records));

    if (errors == 0)
      $display("PASS tb_record_mux, %0d records, %0d group reads, waits 3 to 7: %0d %0d %0d %0d %0d, %0d met a new group, %0d a held record, %0d reset cycles met a request in READ_LOAD",
               records, reads, wait_count[3], wait_count[4], wait_count[5], wait_count[6],
               wait_count[7], met_change, met_held, reset_in_peek);
    else
      $display("FAIL tb_record_mux, %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd1_000_000_000_000);
    $display("FAIL tb_record_mux timeout");
    $finish;
  end

endmodule
