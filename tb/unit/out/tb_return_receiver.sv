// Return receiver testbench: drifting phase, commands with bad CRC, stray characters, pauses and overruns.
`timescale 1fs/1fs
module tb_return_receiver;

  import tb_8b10b_pkg::*;

  localparam realtime HALF = 4990020.0;          // 100.2 MHz, one bit per cycle
  localparam realtime BIT = 2.0 * HALF;

  logic clk = 1'b0;
  always #(HALF) clk = ~clk;

  logic        reset = 1'b1;
  logic [3:0]  iddr_q = '0;
  logic        xoff, cmd_toggle, cmd_present;
  logic [7:0]  cmd_opcode, cmd_tag;
  logic [15:0] cmd_address;
  logic [31:0] cmd_data;
  logic [7:0]  cmd_dropped, cmd_first_dropped, cmd_errors;
  logic        cmd_acknowledge;

  return_receiver dut (
    .clk, .reset, .iddr_q, .xoff, .cmd_toggle, .cmd_present, .cmd_opcode, .cmd_tag,
    .cmd_address, .cmd_data, .cmd_dropped, .cmd_first_dropped, .cmd_errors, .cmd_acknowledge
  );

  // CORE SIDE
  // With +overrun the record FIFO room is withheld for long stretches, so the
  // reply queue fills and commands arrive while the previous one still waits.
  localparam realtime CORE_HALF = 6930555.0;     // 72.144 MHz

  logic core_clk = 1'b0;
  always #(CORE_HALF) core_clk = ~core_clk;

  logic         core_reset = 1'b1;
  logic         cmd_valid, cmd_ready, reply_valid, reply_ready;
  logic [7:0]   core_opcode, core_tag;
  logic [15:0]  core_address;
  logic [31:0]  core_data;
  logic [7:0]   core_dropped, core_first_dropped, core_errors;
  logic [127:0] reply_record;
  logic [15:0][1:0] lane_mode;
  logic [15:0]  sc_enable, lane_disable, realign, flush_frames;
  logic [31:0]  busy_level;
  bit           record_room = 1'b1;
  logic         group_read;     // answered at once with a zero group
  bit           overrun, draining = 1'b0;

  command_receiver receiver (
    .clk(core_clk), .reset(core_reset), .cmd_toggle, .cmd_present, .held_opcode(cmd_opcode),
    .held_tag(cmd_tag), .held_address(cmd_address), .held_data(cmd_data),
    .held_dropped(cmd_dropped), .held_first_dropped(cmd_first_dropped), .held_errors(cmd_errors),
    .cmd_acknowledge, .cmd_valid, .cmd_ready, .cmd_opcode(core_opcode), .cmd_tag(core_tag),
    .cmd_address(core_address), .cmd_data(core_data), .cmd_dropped(core_dropped),
    .cmd_first_dropped(core_first_dropped), .cmd_errors(core_errors)
  );


  register_file registers (
    .clk(core_clk), .power_on_reset(core_reset), .reset(core_reset), .cmd_valid, .cmd_ready,
    .cmd_opcode(core_opcode), .cmd_tag(core_tag), .cmd_address(core_address),
    .cmd_data(core_data), .cmd_dropped(core_dropped), .cmd_first_dropped(core_first_dropped),
    .cmd_errors(core_errors), .reply_valid, .reply_record, .reply_ready, .lane_mode, .sc_enable,
    .lane_disable, .realign, .flush_frames, .busy_level, .lane_status('0),
    .counters('0), .counters_mapped('0),
    .monitor_request(), .monitor_done(1'b1), .monitor_read_data('0), .monitor_status(8'd1),
    .lane_read(group_read), .lane_read_index(), .lane_read_done(group_read), .lane_read_data('0),
    .flash_request(), .flash_done(1'b1), .flash_read_data('0), .flash_status(8'd1)
  );

  assign reply_ready = reply_valid & record_room;

  initial begin
    overrun = $test$plusargs("overrun");
    repeat (10) @(posedge core_clk);
    core_reset <= 1'b0;
    while (overrun && !draining) begin
      repeat ($urandom_range(700, 1500)) @(posedge core_clk);
      record_room = draining;
      repeat ($urandom_range(300, 1500)) @(posedge core_clk);
      record_room = 1'b1;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  // LINE
  // bits[] holds the serial stream; the sender's bit edges sit at phase + n * BIT.
  bit      line[$];
  bit      disparity = 1'b0;
  realtime phase_offset;
  real     drift = 0.0;        // bit periods per bit
  longint  line_start = 0;     // index of line[0] in the stream

  task automatic send(input logic [7:0] value, input bit k);
    bit after;
    logic [9:0] code;
    code = encode(value, k, disparity, after);
    disparity = after;
    for (int index = 9; index >= 0; index--)
      line.push_back(code[index]);
  endtask

  task automatic send_raw(input logic [9:0] code);
    for (int index = 9; index >= 0; index--)
      line.push_back(code[index]);
  endtask

  // samples: four per cycle, iddr_q[0] first
  longint cycle = 0;

  always @(posedge clk) begin
    logic [3:0] samples;
    for (int sample = 0; sample < 4; sample++) begin
      real position;
      longint bit_index;
      position = (real'(cycle) + sample / 4.0) - phase_offset / BIT;
      bit_index = longint'($floor(position));
      if (bit_index - line_start < 0 || bit_index - line_start >= line.size())
        samples[sample] = 1'b0;
      else
        samples[sample] = line[bit_index - line_start];
    end
    iddr_q <= samples;
    cycle++;
    phase_offset += drift * BIT;
    while (line.size() > 64 && longint'($floor(real'(cycle) - phase_offset / BIT)) - line_start > 32) begin
      void'(line.pop_front());
      line_start++;
    end
  end

  // EXPECTED COMMANDS
  typedef struct packed {
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
  } command_t;

  // Every command sent, in order, with its kind (0 good, else damaged). A
  // command passed on also carries the drops and damaged commands since the
  // one before it.
  typedef struct packed {
    logic [7:0] dropped;
    logic [7:0] first_dropped;
    logic [7:0] errors;
    command_t   command;
  } carried_t;

  int       sent_kind[$];
  command_t sent[$];
  carried_t passed[$];          // handed to the core, not yet executed
  carried_t executed[$];        // executed, reply not yet seen
  int       bad_crc = 0;
  int       damaged = 0;
  int       received = 0;
  int       dropped = 0;
  int       answered = 0;
  int       dropped_carried = 0;
  int       errors_carried = 0;
  bit       toggle_seen = 1'b0;

  // The carried drop count tells how many good commands to skip.
  always @(posedge clk) begin
    if (!reset && cmd_toggle != toggle_seen) begin
      int skipped, broken;
      logic [7:0] first_tag;
      toggle_seen <= cmd_toggle;
      received++;
      skipped = 0;
      broken = 0;
      first_tag = '0;
      if (!cmd_present)
        fail("toggle without a command present");
      while (sent.size() != 0 && (sent_kind[0] != 0 || skipped < int'(cmd_dropped))) begin
        if (sent_kind[0] != 0) begin
          broken++;
        end else begin
          if (skipped == 0)
            first_tag = sent[0].tag;
          skipped++;
        end
        void'(sent.pop_front());
        void'(sent_kind.pop_front());
      end
      dropped += skipped;
      dropped_carried += int'(cmd_dropped);
      errors_carried += int'(cmd_errors);
      if (skipped != int'(cmd_dropped) || broken != int'(cmd_errors) || first_tag != cmd_first_dropped)
        fail($sformatf("carried %0d dropped from tag %0d and %0d damaged, sent %0d from tag %0d and %0d",
                       cmd_dropped, cmd_first_dropped, cmd_errors, skipped, first_tag, broken));
      if (sent.size() == 0) begin
        fail("command with none sent");
      end else begin
        command_t want;
        want = sent.pop_front();
        void'(sent_kind.pop_front());
        if ({cmd_opcode, cmd_tag, cmd_address, cmd_data} != want)
          fail($sformatf("command %h, expected %h", {cmd_opcode, cmd_tag, cmd_address, cmd_data}, want));
        passed.push_back({cmd_dropped, cmd_first_dropped, cmd_errors, want});
      end
    end
  end

  // EXECUTION AND REPLIES
  // Every command passed on reaches the register file intact and in order.
  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      if (passed.size() == 0) begin
        fail("command executed with none passed on");
      end else begin
        carried_t want;
        want = passed.pop_front();
        if ({core_dropped, core_first_dropped, core_errors, core_opcode, core_tag, core_address,
             core_data} != want)
          fail($sformatf("command %h executed, passed on %h",
                         {core_dropped, core_first_dropped, core_errors, core_opcode, core_tag,
                          core_address, core_data}, want));
        executed.push_back(want);
      end
    end
    if (reply_valid && reply_ready) begin
      answered++;
      if (executed.size() == 0) begin
        fail("reply with no command executed");
      end else begin
        carried_t want;
        want = executed.pop_front();
        if (reply_record[31:24] != want.command.tag)
          fail($sformatf("reply %0d has tag %0d out of order", answered, reply_record[31:24]));
        if (reply_record[127:96] != {8'd0, want.errors, want.first_dropped, want.dropped})
          fail($sformatf("reply %0d carries %h in bytes 12 to 15, expected %h", answered,
                         reply_record[127:96], {8'd0, want.errors, want.first_dropped, want.dropped}));
      end
    end
  end

  // STIMULUS
  bit xoff_sent = 1'b0;

  task automatic idles(input int count);
    repeat (count) send(8'hBC, 1'b1);
  endtask

  task automatic maybe_pause();
    if ($urandom_range(99) < 15) begin
      xoff_sent = !xoff_sent;
      send(xoff_sent ? 8'h9C : 8'hDC, 1'b1);
    end
  endtask

  // kind 0 good, 1 bad CRC, 2 stray K28.5, 3 code violation
  task automatic command(input int kind);
    command_t    value;
    logic [7:0]  bytes[8];
    logic [7:0]  crc;
    value = {8'($urandom_range(1, 2)), 8'($urandom), 16'($urandom), 32'($urandom)};
    bytes = '{value.opcode, value.tag, value.address[7:0], value.address[15:8], value.data[7:0],
              value.data[15:8], value.data[23:16], value.data[31:24]};
    crc = 8'd0;
    foreach (bytes[index])
      crc = crc8(crc, bytes[index]);
    send(8'hFB, 1'b1);
    foreach (bytes[index]) begin
      maybe_pause();
      if (index == 4 && kind == 2)
        send(8'hBC, 1'b1);
      if (index == 5 && kind == 3)
        send_raw(10'b0000000000);
      send(bytes[index], 1'b0);
    end
    maybe_pause();
    send(kind == 1 ? crc ^ 8'h10 : crc, 1'b0);
    sent.push_back(value);
    sent_kind.push_back(kind);
    if (kind == 1)
      bad_crc++;
    if (kind != 0)
      damaged++;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    phase_offset = BIT * $urandom_range(0, 999) / 1000.0;
    drift = ($urandom_range(0, 1) ? 1.0 : -1.0) * 2.0e-5;
    $display("start phase %0.3f bit, drift %0.1e bit per bit", phase_offset / BIT, drift);
    $fflush();

    idles(40);
    repeat (4) @(posedge clk);
    reset = 1'b0;

    // keep the line filled ahead of the sampler
    for (int step = 0; step < 3000; step++) begin
      int kind;
      while (line.size() > 400)
        @(posedge clk);
      idles(overrun ? 1 : $urandom_range(1, 6));
      maybe_pause();
      kind = $urandom_range(99);
      command(kind < 70 ? 0 : (kind < 80 ? 1 : (kind < 90 ? 2 : 3)));
      if (step == 1500)
        drift = -drift;
    end
    idles(100);
    while (line.size() > 400)
      @(posedge clk);
    draining = 1'b1;
    record_room = 1'b1;
    repeat (2000) @(posedge clk);

    // Commands after the last one passed on are still counted in the
    // receiver, and the register file holds the sums of every count carried.
    begin
      int left_good, left_damaged;
      left_good = 0;
      left_damaged = 0;
      foreach (sent_kind[index]) begin
        if (sent_kind[index] == 0)
          left_good++;
        else
          left_damaged++;
      end
      dropped += left_good;
      if (left_good != int'(dut.dropped) || left_damaged != int'(dut.errors))
        fail($sformatf("%0d dropped and %0d damaged after the last command, %0d and %0d counted",
                       left_good, left_damaged, dut.dropped, dut.errors));
      if (errors_carried + left_damaged != damaged)
        fail($sformatf("%0d damaged commands sent, %0d counted", damaged,
                       errors_carried + left_damaged));
    end
    if (registers.dropped_total != 16'(dropped_carried) || registers.error_total != 16'(errors_carried))
      fail($sformatf("register file sums %0d dropped and %0d damaged, carried %0d and %0d",
                     registers.dropped_total, registers.error_total, dropped_carried, errors_carried));
    if (!overrun && dropped != 0)
      fail("commands dropped without an overrun");
    if (overrun && dropped == 0)
      fail("no command dropped, the overrun case was not reached");
    if (passed.size() != 0 || executed.size() != 0)
      fail($sformatf("%0d commands passed on and not executed, %0d without reply", passed.size(),
                     executed.size()));
    if (xoff != xoff_sent)
      fail("pause state differs from the last XOFF or XON");
    $display("commands %0d, dropped %0d, replies %0d, damaged %0d (bad CRC %0d), final phase %0.3f bit",
             received, dropped, answered, damaged, bad_crc, phase_offset / BIT);
    if (errors == 0 && overrun)
      $display("PASS tb_return_receiver, overrun");
    else if (errors == 0)
      $display("PASS tb_return_receiver");
    else
      $display("FAIL tb_return_receiver, %0d errors", errors);
    $finish;
  end

endmodule
