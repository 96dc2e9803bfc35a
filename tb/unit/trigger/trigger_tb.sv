// Trigger decoder testbench against a crossing-by-crossing model of the channel.
`timescale 1ps/1fs
module trigger_tb;

  localparam realtime TRIGGER_HALF = 12475.0;      // 40.08 MHz
  localparam realtime CORE_HALF = 6930.5;          // 72.144 MHz
  localparam int EPOCHS = 32;
  localparam int MAX_TRIGGERS = 8192;
  localparam int MAX_CROSSINGS = 1 << 18;
  localparam int ORBIT = 3564;
  localparam int DEPTH = 16;

  // OPTIONS
  int    seed = 1;
  bit    flips = 1'b0;
  string log_name = "trigger_tb.log";
  int    log_file;
  int    generator_seed, ready_seed, sequence_seed, flip_seed;

  // DEVICE UNDER TEST
  logic         clk_trigger = 1'b0;
  logic         clk_core = 1'b0;
  logic         rst_trigger = 1'b1;
  logic         rst_core = 1'b1;
  logic [1:0]   iddr_q = 2'b00;
  logic         record_valid;
  logic [127:0] record;
  logic         record_ready = 1'b0;
  logic         por_core = 1'b1;
  logic [5:0][31:0] counters;

  trigger_decoder dut (
    .clk_trigger, .rst_trigger, .iddr_q,
    .clk_core, .rst_core, .por_core, .record_valid, .record, .record_ready, .counters
  );

  always @(posedge clk_core)
    if (!rst_core)
      por_core <= 1'b0;

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  // One random stream per process, so that upsets never change the stimulus.
  function automatic int positive(input int value, input int range);
    return ((value < 0) ? -value : value) % range;
  endfunction

  function automatic int pick_generator(input int range);
    return positive($random(generator_seed), range);
  endfunction

  function automatic int pick_ready(input int range);
    return positive($random(ready_seed), range);
  endfunction

  function automatic int pick_sequence(input int range);
    return positive($random(sequence_seed), range);
  endfunction

  function automatic int pick_flip(input int range);
    return positive($random(flip_seed), range);
  endfunction

  // CLOCKS
  realtime core_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    flips = $test$plusargs("flips");
    void'($value$plusargs("log=%s", log_name));
    generator_seed = seed * 7 + 1;
    ready_seed = seed * 13 + 2;
    sequence_seed = seed * 17 + 3;
    flip_seed = seed * 19 + 4;
    log_file = $fopen(log_name, "w");
    core_phase = 1.0 * pick_sequence(13861);
    #(core_phase);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  always #(TRIGGER_HALF) clk_trigger = ~clk_trigger;

  // HAMMING CHECK BITS, h0 in bit 0
  function automatic logic [4:0] check_bits(input logic [7:0] d);
    return {d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6] ^ d[7],
            d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[7],
            d[1] ^ d[2] ^ d[4] ^ d[5] ^ d[7],
            d[0] ^ d[4] ^ d[5] ^ d[6],
            d[0] ^ d[1] ^ d[2] ^ d[3]};
  endfunction

  // GENERATOR
  // The stream is A0 B0 A1 B1 ... with A first in each crossing. swapped
  // shifts the sampling by one bit, so iddr_q holds {A(n), B(n-1)}.
  int  crossing = 0;                 // crossing whose A bit is on iddr_q
  bit  swapped = 1'b0;
  bit  previous_b = 1'b1;
  bit  frames_on = 1'b0;
  int  trigger_percent = 0;
  int  frame_gap = 0;
  int  bcr_mode = 0;                 // 0 random, 1 none, 2 locked to the orbit
  bit  force_a = 1'b0;               // A = 1 on the next crossing
  bit  burst = 1'b0;                 // A = 1 on every crossing
  bit  b_bits[$];
  byte frame_kind [MAX_CROSSINGS];   // at the stop crossing: 1 BCR, 2 other command, 3 error
  int  frames_sent = 0;
  bit  model_identified;
  int  model_bunch, model_orbit, model_run_0, model_run_1, model_bcrs, model_errors;

  task automatic queue_frame(input bit locked);
    logic [7:0]  command;
    logic [4:0]  check;
    logic [15:0] bits;
    logic        format_bit, stop_bit;
    int          kind, stop_crossing;

    command = 8'(pick_generator(256));
    kind = pick_generator(10);
    if (kind < 5 || locked)
      command[0] = 1'b1;
    if (bcr_mode != 0 && !locked)
      command[0] = 1'b0;
    check = check_bits(command);
    format_bit = 1'b0;
    stop_bit = 1'b1;
    case (locked ? 7 : pick_generator(8))
      0: check = check ^ 5'(1 << pick_generator(5));
      1: command = command ^ 8'(1 << pick_generator(8));
      2: format_bit = 1'b1;
      3: stop_bit = 1'b0;
      4: begin
        command = command ^ 8'(1 << pick_generator(8));
        check = check ^ 5'(1 << pick_generator(5));
      end
      default: ;
    endcase
    bits = {1'b0, format_bit, command, check[0], check[1], check[2], check[3], check[4], stop_bit};

    // the stop bit of a frame started now is in crossing + 15
    stop_crossing = crossing + 15;
    if (stop_bit && !format_bit && check_bits(command) == check)
      frame_kind[stop_crossing] = command[0] ? 8'd1 : 8'd2;
    else
      frame_kind[stop_crossing] = 8'd3;
    for (int index = 15; index >= 0; index--)
      b_bits.push_back(bits[index]);
    frames_sent++;
  endtask

  task automatic drive_crossing;
    bit a, b;

    crossing++;
    a = force_a | burst | (pick_generator(100) < trigger_percent);
    force_a = 1'b0;
    // A locked BCR starts 17 crossings before the natural wrap.
    if (b_bits.size() == 0 && frames_on && model_identified && bcr_mode == 2 &&
        model_bunch == ORBIT - 17)
      queue_frame(1'b1);
    else if (b_bits.size() == 0 && frames_on && model_identified &&
             !(bcr_mode == 2 && model_bunch >= ORBIT - 40 && model_bunch < ORBIT - 17)) begin
      if (frame_gap == 0) begin
        queue_frame(1'b0);
        frame_gap = (pick_generator(4) == 0) ? pick_generator(3000) : pick_generator(40);
      end else
        frame_gap--;
    end
    b = (b_bits.size() != 0) ? b_bits.pop_front() : 1'b1;
    iddr_q <= swapped ? {a, previous_b} : {b, a};
    previous_b = b;
  endtask

  // MODEL
  int  epoch = 0;                    // trigger resets so far
  bit  model_in_reset = 1'b1;
  realtime trigger_reset_time = 0.0;
  bit  model_b_select;
  bit  model_previous_q1 = 1'b1;
  bit  model_receiving;
  int  model_position;
  logic [15:0] model_frame;
  int  intent_mismatches = 0;
  logic [43:0] expected [EPOCHS][MAX_TRIGGERS];   // bunch, orbit
  logic [31:0] expected_counts [EPOCHS][MAX_TRIGGERS];  // BCRs, frame errors at the accept
  int  accepted [EPOCHS];
  int  received [EPOCHS];
  int  last_count [EPOCHS];
  int  core_resets [EPOCHS];
  int  identifications = 0;
  int  identified_crossing = 0;
  int  release_crossing = 0;
  int  longest_identification = 0;
  int  swaps_seen = 0;
  int  natural_wraps = 0;
  int  aligned_bcrs = 0;

  initial
    for (int index = 0; index < EPOCHS; index++) begin
      accepted[index] = 0;
      received[index] = 0;
      last_count[index] = -1;
      core_resets[index] = 0;
    end

  // Frame bits in wire order, start bit in bit 15. Returns 1 BCR, 2 other
  // command, 3 error, the same codes the generator uses.
  function automatic int frame_result(input logic [15:0] frame);
    logic [7:0] command;
    logic [4:0] check;
    command = frame[13:6];
    check = {frame[1], frame[2], frame[3], frame[4], frame[5]};
    if (!frame[0] || frame[14] || check_bits(command) != check)
      return 3;
    return command[0] ? 1 : 2;
  endfunction

  task automatic model_step;
    bit high_0, high_1, decide, change, running, a, b, bcr;
    int kind, result;

    b = model_b_select ? model_previous_q1 : iddr_q[0];
    model_previous_q1 = iddr_q[1];

    if (rst_trigger) begin
      if (!model_in_reset) begin
        epoch++;
        trigger_reset_time = $realtime;
      end
      model_in_reset = 1'b1;
      model_bunch = 0;
      model_orbit = 0;
      model_run_0 = 0;
      model_run_1 = 0;
      model_bcrs = 0;
      model_errors = 0;
      model_identified = 1'b0;
      model_b_select = 1'b0;
      model_receiving = 1'b0;
      return;
    end
    if (model_in_reset)
      release_crossing = crossing;
    model_in_reset = 1'b0;

    high_0 = iddr_q[0] && model_run_0 == 63;
    high_1 = iddr_q[1] && model_run_1 == 63;
    decide = high_0 != high_1;
    change = decide && (!model_identified || high_1 != model_b_select);
    running = model_identified && !change;
    a = model_b_select ? iddr_q[0] : iddr_q[1];

    if (running && a) begin
      expected[epoch][accepted[epoch]] = {12'(model_bunch), 32'(model_orbit)};
      expected_counts[epoch][accepted[epoch]] = {16'(model_bcrs), 16'(model_errors)};
      accepted[epoch]++;
    end

    // B of the previous crossing
    result = 0;
    if (!running)
      model_receiving = 1'b0;
    else if (!model_receiving) begin
      model_receiving = !b;
      model_position = 1;
      model_frame = '0;
    end else begin
      model_frame[15 - model_position] = b;
      model_position++;
      if (model_position == 16) begin
        result = frame_result(model_frame);
        model_receiving = 1'b0;
      end
    end
    kind = (crossing > 0) ? frame_kind[crossing - 1] : 0;
    if (running && kind != 0 && result != kind) begin
      intent_mismatches++;
      fail($sformatf("frame ending in crossing %0d decoded as %0d, sent as %0d",
                     crossing - 1, result, kind));
    end
    bcr = result == 1;
    if (result == 3)
      model_errors++;
    if (bcr)
      model_bcrs++;

    if (model_bunch == ORBIT - 1)
      natural_wraps++;
    if (bcr && model_bunch == ORBIT - 1)
      aligned_bcrs++;
    model_bunch = (bcr || model_bunch == ORBIT - 1) ? 0 : model_bunch + 1;
    if (model_bunch == 0)
      model_orbit++;

    model_run_0 = iddr_q[0] ? ((model_run_0 == 63) ? 63 : model_run_0 + 1) : 0;
    model_run_1 = iddr_q[1] ? ((model_run_1 == 63) ? 63 : model_run_1 + 1) : 0;
    if (change) begin
      if (model_identified)
        swaps_seen++;
      identifications++;
      identified_crossing = crossing;
      if (!model_identified && crossing - release_crossing + 1 > longest_identification)
        longest_identification = crossing - release_crossing + 1;
      model_identified = 1'b1;
      model_b_select = high_1;
    end
  endtask

  always @(posedge clk_trigger) begin
    model_step();
    drive_crossing();
  end

  // SCOREBOARD
  int core_cycle = 0;
  int transfers = 0;
  logic [127:0] last_record = '0;
  int last_which = -1;
  bit checking_unknown = 1'b0;

  task automatic check_record;
    logic [31:0] count, orbit;
    logic [15:0] bunch;
    int          which;

    count = record[63:32];
    bunch = record[79:64];
    orbit = record[111:80];
    if (record[31:0] != 32'h0000_0400 || record[127:112] != 16'd0 || bunch[15:12] != 4'd0)
      fail($sformatf("record format %032h", record));

    // Records queued before a trigger reset can still leave in the first
    // three core cycles after it.
    which = epoch;
    if (epoch > 0 && $realtime - trigger_reset_time <= 6.0 * CORE_HALF + 1.0)
      which = epoch - 1;

    if (count >= accepted[which] || count >= MAX_TRIGGERS)
      fail($sformatf("record for trigger %0d never accepted in epoch %0d", count, which));
    else if (expected[which][count] != {bunch[11:0], orbit})
      fail($sformatf("trigger %0d: bunch %0d orbit %0d, expected %0d %0d", count, bunch, orbit,
                     expected[which][count][43:32], expected[which][count][31:0]));
    if (int'(count) <= last_count[which])
      fail($sformatf("trigger %0d after %0d", count, last_count[which]));
    last_count[which] = count;
    received[which]++;
    last_record = record;
    last_which = which;
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    if (checking_unknown && ($isunknown(record_valid) || (record_valid && $isunknown(record))))
      fail("unknown record port");
    if (rst_core && record_valid === 1'b1)
      fail("record offered while the core is in reset");
    if (record_valid === 1'b1 && record_ready && !rst_core) begin
      transfers++;
      $fdisplay(log_file, "%0d %032h", core_cycle, record);
      check_record();
    end
  end

  // CONSUMER
  int  ready_percent = 100;
  bit  ready_hold = 1'b0;            // ready low while set

  // With +ready_period=N the consumer is ready in one core cycle of N, as
  // the record mux serves one source every five cycles (N = 5), or every
  // 95 cycles with all nineteen sources waiting (N = 95).
  int  ready_period = 1;
  int  ready_phase = 0;

  initial void'($value$plusargs("ready_period=%d", ready_period));

  always @(posedge clk_core) begin
    record_ready <= #1 !ready_hold && (pick_ready(100) < ready_percent) && ready_phase == 0;
    ready_phase = (ready_phase + 1) % ready_period;
  end

  // UPSETS
  int flips_done = 0;

  initial begin
    int where, bit_index;
    if ($test$plusargs("flips")) begin
      #(2_000_000.0);
      forever begin
        #(1000.0 * (300 + pick_flip(3000)));
        where = pick_flip(12);
        if (where < 3) begin
          @(posedge clk_trigger);
          #(100.0);
          bit_index = pick_flip(trigger_pkg::DECODER_BITS);
          case (where)
            0: dut.copy_a.state_reg[bit_index] = ~dut.copy_a.state_reg[bit_index];
            1: dut.copy_b.state_reg[bit_index] = ~dut.copy_b.state_reg[bit_index];
            default: dut.copy_c.state_reg[bit_index] = ~dut.copy_c.state_reg[bit_index];
          endcase
        end else if (where < 6) begin
          @(posedge clk_core);
          #(100.0);
          bit_index = pick_flip(trigger_pkg::READER_BITS);
          case (where)
            3: dut.reader_copy_a.state_reg[bit_index] =
                 ~dut.reader_copy_a.state_reg[bit_index];
            4: dut.reader_copy_b.state_reg[bit_index] =
                 ~dut.reader_copy_b.state_reg[bit_index];
            default: dut.reader_copy_c.state_reg[bit_index] =
                 ~dut.reader_copy_c.state_reg[bit_index];
          endcase
        end else if (where >= 9) begin
          @(posedge clk_core);
          #(100.0);
          bit_index = pick_flip(trigger_pkg::RECORD_BITS);
          case (where)
            9: dut.record_copy_a.state_reg[bit_index] = ~dut.record_copy_a.state_reg[bit_index];
            10: dut.record_copy_b.state_reg[bit_index] = ~dut.record_copy_b.state_reg[bit_index];
            default: dut.record_copy_c.state_reg[bit_index] =
                       ~dut.record_copy_c.state_reg[bit_index];
          endcase
        end else if (where == 6) begin
          @(posedge clk_core);
          #(100.0);
          bit_index = pick_flip(7);
          dut.sync_write_b.second[bit_index] = ~dut.sync_write_b.second[bit_index];
        end else begin
          @(posedge clk_trigger);
          #(100.0);
          bit_index = pick_flip(7);
          dut.sync_read_a.second[bit_index] = ~dut.sync_read_a.second[bit_index];
        end
        flips_done++;
      end
    end
  end

  // DUT COUNTERS, voted
  function automatic logic [15:0] dut_field(input int lsb);
    logic [15:0] a, b, c;
    a = dut.copy_a.state_reg[lsb +: 16];
    b = dut.copy_b.state_reg[lsb +: 16];
    c = dut.copy_c.state_reg[lsb +: 16];
    return (a & b) | (a & c) | (b & c);
  endfunction

  // SEQUENCE STEPS
  task automatic trigger_cycles(input int count);
    repeat (count) @(posedge clk_trigger);
  endtask

  task automatic wait_identified;
    int limit;
    limit = 0;
    while (!model_identified && limit < 5000) begin
      @(posedge clk_trigger);
      limit++;
    end
    if (!model_identified)
      fail("model never identified the channel");
  endtask

  int counters_checked = 0;

  // With the queue empty the counter registers show the last record sent, or
  // a record that a core reset dropped from the record register.
  task automatic check_counters(input string name, input int dropped);
    logic [31:0] count;
    count = record[63:32];
    if (last_which < 0) begin
      if (counters != '0)
        fail($sformatf("%s: counters %h before any record", name, counters));
    end else if (counters[0] != count + 32'd1 || counters[1] != 32'(record[75:64])
                 || counters[2] != record[111:80]) begin
      fail($sformatf("%s: counters %0d, %0d, %0d for record %032h", name, counters[0],
                     counters[1], counters[2], record));
    end else if (record == last_record) begin
      if ({counters[3][15:0], counters[4][15:0]} != expected_counts[last_which][count]
          || counters[3][31:16] != 16'd0 || counters[4][31:16] != 16'd0)
        fail($sformatf("%s: BCRs %0d and frame errors %0d at trigger %0d, expected %0d and %0d",
                       name, counters[3], counters[4], count,
                       expected_counts[last_which][count][31:16],
                       expected_counts[last_which][count][15:0]));
      if (last_which == epoch && counters[5] > 32'(dropped))
        fail($sformatf("%s: %0d dropped at the last record, %0d now", name, counters[5], dropped));
      counters_checked++;
    end
  endtask

  // Stops triggers and frames, lets the queue empty and checks that every
  // accepted trigger of this epoch was delivered or counted as dropped.
  int dropped_before = 0;

  task automatic drain_and_check(input string name, input bit stall_allowed);
    int dropped, missing;
    trigger_percent = 0;
    frames_on = 1'b0;
    burst = 1'b0;
    ready_hold = 1'b0;
    ready_percent = 100;
    while (b_bits.size() != 0)
      @(posedge clk_trigger);
    trigger_cycles(40);
    dropped = dut_field(trigger_pkg::DROPPED);
    missing = accepted[epoch] - received[epoch] - dropped;
    $display("%-28s epoch %0d: accepted %0d, received %0d, dropped %0d, core resets %0d",
             name, epoch, accepted[epoch], received[epoch], dropped, core_resets[epoch]);
    if (missing < 0 || missing > (DEPTH + 1) * core_resets[epoch])
      fail($sformatf("%s: %0d triggers unaccounted for", name, missing));
    if (!stall_allowed && dropped != dropped_before)
      fail($sformatf("%s: %0d triggers dropped without a stall", name, dropped - dropped_before));
    dropped_before = dropped;
    if (dut_field(trigger_pkg::BCR_COUNT) != 16'(model_bcrs))
      fail($sformatf("%s: BCR count %0d, expected %0d", name,
                     dut_field(trigger_pkg::BCR_COUNT), model_bcrs));
    check_counters(name, dropped);
    if (dut_field(trigger_pkg::FRAME_ERRORS) != 16'(model_errors))
      fail($sformatf("%s: frame errors %0d, expected %0d", name,
                     dut_field(trigger_pkg::FRAME_ERRORS), model_errors));
  endtask

  task automatic traffic(input int crossings, input int percent, input int ready);
    trigger_percent = percent;
    ready_percent = ready;
    frames_on = 1'b1;
    trigger_cycles(crossings);
  endtask

  task automatic reset_trigger(input int cycles);
    @(posedge clk_trigger);
    #(2.0);
    rst_trigger = 1'b1;
    trigger_cycles(cycles - 1);
    #(2.0);
    force_a = 1'b1;                  // A in the first crossing after the reset
    @(posedge clk_trigger);
    #(2.0);
    rst_trigger = 1'b0;
    dropped_before = 0;
  endtask

  // The consumer asserts ready from the first cycle after the reset.
  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    #(2.0);
    rst_core = 1'b1;
    core_resets[epoch]++;
    repeat (cycles) @(posedge clk_core);
    #(2.0);
    rst_core = 1'b0;
    ready_hold = 1'b0;
    ready_percent = 100;
    record_ready = 1'b1;
  endtask

  // TEST
  int stall_start, stall_received;

  initial begin
    // power-on, resets released in random order
    trigger_cycles(20);
    if (pick_sequence(2) == 0) begin
      reset_core(3);
      trigger_cycles(pick_sequence(10));
      reset_trigger(1);
    end else begin
      reset_trigger(1);
      repeat (pick_sequence(10)) @(posedge clk_core);
      reset_core(1);
    end
    trigger_cycles(4);
    checking_unknown = 1'b1;
    wait_identified();

    // normal traffic with short stalls
    traffic(3 * ORBIT + pick_sequence(ORBIT), 5, 80);
    drain_and_check("traffic", 1'b0);

    // natural wraps without BCR, then BCRs locked to the orbit
    bcr_mode = 1;
    traffic(2 * ORBIT + 500, 5, 80);
    bcr_mode = 2;
    traffic(3 * ORBIT, 5, 80);
    bcr_mode = 0;
    drain_and_check("orbit wraps", 1'b0);

    // back-to-back accepts, consumer always ready
    ready_percent = 100;
    burst = 1'b1;
    trigger_cycles(40);
    burst = 1'b0;
    drain_and_check("burst of 40", 1'b0);

    // consumer stalled: the queue must hold 17 and drop the rest
    stall_start = received[epoch];
    ready_hold = 1'b1;
    trigger_cycles(20);
    trigger_percent = 40;
    trigger_cycles(150);
    trigger_percent = 0;
    trigger_cycles(20);
    drain_and_check("stall", 1'b1);
    stall_received = received[epoch] - stall_start;
    if (stall_received < DEPTH + 1)
      fail($sformatf("stall: only %0d records held", stall_received));

    // trigger reset in mid-traffic with records queued
    traffic(2000, 10, 30);
    ready_hold = 1'b1;
    trigger_cycles(60);
    reset_trigger(1 + pick_sequence(4));
    ready_hold = 1'b0;
    wait_identified();
    traffic(ORBIT, 5, 80);
    drain_and_check("trigger reset", 1'b0);

    // core reset in mid-traffic with records queued
    traffic(1500, 10, 30);
    ready_hold = 1'b1;
    trigger_cycles(30);
    reset_core(1 + pick_sequence(6));
    traffic(ORBIT, 5, 80);
    drain_and_check("core reset", 1'b1);

    // A and B swapped while running
    trigger_cycles(100);
    swapped = ~swapped;
    trigger_cycles(200);
    if (swaps_seen != 1)
      fail($sformatf("swap seen %0d times", swaps_seen));
    traffic(2 * ORBIT, 5, 80);
    drain_and_check("swap while running", 1'b0);

    // swapped from the reset on, then both domains reset together
    reset_trigger(2);
    wait_identified();
    traffic(2 * ORBIT, 5, 80);
    drain_and_check("swapped after reset", 1'b0);
    fork
      reset_trigger(3);
      reset_core(2);
    join
    swapped = ~swapped;
    wait_identified();
    traffic(ORBIT, 8, 60);
    drain_and_check("both reset", 1'b1);

    $display("%0d natural wraps, %0d of them with a BCR", natural_wraps, aligned_bcrs);
    if (natural_wraps < 3 || aligned_bcrs < 2)
      fail("too few orbit wraps");
    $display("%0d transfers, %0d frames, %0d identifications (longest %0d crossings), %0d upsets",
             transfers, frames_sent, identifications, longest_identification, flips_done);
    $display("counter registers checked at %0d of the step ends", counters_checked);
    if (counters_checked < 8)
      fail("counter registers checked too rarely");
    $fclose(log_file);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(50_000_000_000.0);
    $display("FAIL timeout");
    $finish;
  end

endmodule
