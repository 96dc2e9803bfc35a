// Command receiver testbench: held-bus handover at the full return-link rate, group reads, the reply queue, overruns and resets.
`timescale 1fs/1fs
module tb_command_receiver;

  import fla_pkg::*;

  localparam realtime CORE_HALF = 6930555.0;   // 72.144 MHz
  localparam realtime OUT_HALF = 4990020.0;    // 100.2 MHz
  localparam realtime CAPTURE_LIMIT = 4 * 2 * CORE_HALF;

  logic core_clk = 1'b0, out_clk = 1'b0;
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(OUT_HALF) out_clk = ~out_clk;

  logic        reset = 1'b1;
  logic        cmd_toggle = 1'b0, cmd_present = 1'b0;
  logic [63:0] held = '0;
  logic        cmd_acknowledge;
  logic        cmd_valid, cmd_ready;
  logic [7:0]  cmd_opcode, cmd_tag;
  logic [15:0] cmd_address;
  logic [31:0] cmd_data;
  logic [7:0]  cmd_dropped, cmd_first_dropped, cmd_errors;

  command_receiver dut (
    .clk(core_clk), .reset, .cmd_toggle, .cmd_present,
    .held_opcode(held[63:56]), .held_tag(held[55:48]), .held_address(held[47:32]),
    .held_data(held[31:0]), .held_dropped(8'd0), .held_first_dropped(8'd0), .held_errors(8'd0),
    .cmd_acknowledge, .cmd_valid, .cmd_ready, .cmd_opcode, .cmd_tag, .cmd_address, .cmd_data,
    .cmd_dropped, .cmd_first_dropped, .cmd_errors
  );

  // REGISTER FILE AND RECORD MUX
  // Replies leave only while the record FIFO has room, which is withheld for
  // long stretches to fill the reply queue.
  logic         reply_valid, reply_ready;
  logic [127:0] reply_record;
  logic [15:0][1:0]  lane_mode;
  logic [15:0]       sc_enable, lane_disable, realign, flush_frames;
  logic [31:0]       busy_level;
  bit                record_room = 1'b1;


  register_file registers (
    .clk(core_clk), .power_on_reset(reset), .reset, .cmd_valid, .cmd_ready, .cmd_opcode, .cmd_tag,
    .cmd_address, .cmd_data, .cmd_dropped, .cmd_first_dropped, .cmd_errors, .reply_valid, .reply_record, .reply_ready, .lane_mode, .sc_enable,
    .lane_disable, .realign, .flush_frames, .busy_level, .lane_status('0),
    .counters('0), .counters_mapped('0),
    .monitor_request(), .monitor_done(1'b1), .monitor_read_data('0), .monitor_status(8'd1),
    .lane_read, .lane_read_index, .lane_read_done, .lane_read_data,
    .flash_request(), .flash_done(1'b1), .flash_read_data('0), .flash_status(8'd1)
  );

  assign reply_ready = reply_valid & record_room;

  // GROUP READS
  // Answered 3 to 7 cycles after the request, as the record mux does, with a
  // new value in every cycle. A request that falls before its done pulse is
  // abandoned.
  logic        lane_read, lane_read_done;
  logic [3:0]  lane_read_index;
  logic [63:0] lane_read_data;
  int          read_wait = -1;
  logic [31:0] group_expected[logic [7:0]];   // reply data of a group read, by tag
  int          group_reads = 0;

  assign lane_read_done = lane_read & (read_wait == 0);

  always @(posedge core_clk) begin
    lane_read_data <= {$urandom, $urandom};
    if (!lane_read || lane_read_done)
      read_wait <= -1;
    else if (read_wait < 0)
      read_wait <= $urandom_range(2, 6);
    else
      read_wait <= read_wait - 1;

    if (lane_read && (cmd_opcode != 8'h01 || cmd_address[15:4] < 12'h003 || cmd_address[15:4] > 12'h004
                      || lane_read_index != cmd_address[3:0]))
      fail($sformatf("group read of lane %0d for opcode %h address %h", lane_read_index, cmd_opcode,
                     cmd_address));
    if (lane_read_done) begin
      if (!(cmd_valid && cmd_ready))
        fail("group read done without the command taken");
      group_expected[cmd_tag] = cmd_address[6] ? lane_read_data[63:32] : lane_read_data[31:0];
      group_reads++;
    end
  end

  // SCOREBOARD
  // A command moves from to_capture to to_execute to to_reply. Resets empty
  // the queues they discard, and the count of those is kept apart.
  int errors = 0;
  int sent = 0, dropped = 0, discarded = 0, captured = 0, answered = 0, replies = 0;
  logic [63:0] to_capture[$], to_execute[$], to_reply[$];
  realtime toggle_time = 0.0, fields_time = 0.0, reset_time = 0.0;
  realtime accept_time = 0.0;       // a group read holds its command for up to 7 cycles
  bit spacing_violation = 1'b0;     // planted: fields change 2 output cycles after the toggle
  bit overrun = 1'b0;               // drops expected

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  // CROSSING RULE
  // The held fields may change only with the toggle, and not again until the
  // command is captured. Capture follows the toggle, or the release of an
  // earlier command still held then, within four core cycles unless the core
  // is in reset.
  logic holding_before;

  always @(posedge core_clk) begin
    holding_before <= cmd_valid & ~cmd_ready;
    if (reset)
      reset_time = $realtime;
    if (dut.take) begin
      if (fields_time != toggle_time)
        fail("held fields changed after the toggle moved");
      if (!holding_before && !cmd_valid && toggle_time > reset_time
          && $realtime - ((toggle_time > accept_time) ? toggle_time : accept_time) > CAPTURE_LIMIT)
        fail($sformatf("capture %0t after the toggle", $realtime - toggle_time));
      if (to_capture.size() == 0) begin
        fail("capture with no command sent");
      end else begin
        if (held != to_capture[0])
          fail($sformatf("captured %h, sent %h", held, to_capture[0]));
        to_execute.push_back(to_capture.pop_front());
      end
      captured++;
    end
    if (cmd_valid && cmd_ready) begin
      accept_time = $realtime;
      if (to_execute.size() == 0) begin
        fail("command executed with none captured");
      end else begin
        if ({cmd_opcode, cmd_tag, cmd_address, cmd_data} != to_execute[0])
          fail($sformatf("command %0d reached the register file as %h", answered,
                         {cmd_opcode, cmd_tag, cmd_address, cmd_data}));
        to_reply.push_back(to_execute.pop_front());
      end
      answered++;
    end
    if (reply_valid && reply_ready) begin
      if (to_reply.size() == 0)
        fail("reply with no command executed");
      else begin
        logic [63:0] command;
        command = to_reply.pop_front();
        if (reply_record[31:24] != command[55:48])
          fail($sformatf("reply %0d has tag %0d", replies, reply_record[31:24]));
        else if (command[63:56] == 8'h01) begin
          if (!group_expected.exists(command[55:48]))
            fail($sformatf("group read %0d answered without a done pulse", command[55:48]));
          else if (reply_record[95:64] != group_expected[command[55:48]])
            fail($sformatf("group read %0d replied %h, the mux gave %h", command[55:48],
                           reply_record[95:64], group_expected[command[55:48]]));
          group_expected.delete(command[55:48]);
        end
      end
      replies++;
    end
  end

  // ACKNOWLEDGE
  // The acknowledge of a toggle must not come before its capture. While
  // cmd_present is low the core acknowledges without a capture.
  always @(cmd_acknowledge)
    if (cmd_present && cmd_acknowledge == cmd_toggle && to_capture.size() != 0)
      fail("acknowledge before the capture");

  // SENDER, the return receiver
  // New fields are loaded only once the acknowledge of the last toggle is back
  // through two flops. A command that ends before that is dropped.
  logic [1:0] acknowledge_sync = '0;
  logic       acknowledged;

  always @(posedge out_clk)
    acknowledge_sync <= {acknowledge_sync[0], cmd_acknowledge};

  assign acknowledged = (acknowledge_sync[1] == cmd_toggle);

  task automatic send(input int spacing);
    logic [63:0] fields;
    // every third command reads a lane's group
    if (sent % 3 == 1)
      fields = {8'h01, 8'(sent), ((sent % 2 == 0) ? REG_SLOW_CONTROL_HIGH : REG_SLOW_CONTROL_LOW)
                                 + 16'((sent / 3) % 16), 32'd0};
    else
      fields = {8'h02, 8'(sent), 16'h0002, $urandom};
    @(posedge out_clk);
    sent++;
    if (!acknowledged) begin
      dropped++;
      if (!overrun)
        fail($sformatf("command %0d dropped outside an overrun", sent - 1));
    end else begin
      if (to_capture.size() != 0)
        fail($sformatf("command %0d overwritten before capture", sent - 2));
      held <= fields;
      cmd_toggle <= ~cmd_toggle;
      toggle_time = $realtime;
      fields_time = $realtime;
      to_capture.push_back(fields);
      if (spacing_violation) begin
        repeat (2) @(posedge out_clk);
        held <= ~fields;
        fields_time = $realtime;
      end
    end
    repeat (spacing) @(posedge out_clk);
  endtask

  int seed = 1;

  initial begin
    int earlier_drops;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    spacing_violation = $test$plusargs("violate");
    repeat (10) @(posedge core_clk);
    reset <= 1'b0;
    cmd_present <= 1'b1;
    repeat (10) @(posedge core_clk);

    // full return-link rate, one command per 10 characters (100 output cycles)
    for (int command = 0; command < 300; command++) begin
      if (command % 50 == 10)
        record_room = 1'b0;
      if (command % 50 == 15)
        record_room = 1'b1;
      if (command == 150 && $test$plusargs("reset_mid")) begin
        // an output-domain reset that also moves the toggle must bring no command
        @(posedge out_clk);
        cmd_present <= 1'b0;
        cmd_toggle <= ~cmd_toggle;
        repeat (99) @(posedge out_clk);
        cmd_present <= 1'b1;
      end
      send(99);
    end
    repeat (2000) @(posedge core_clk);

    // OVERRUN
    // With no record room the queue takes four commands, the command receiver
    // holds one and the return receiver one more. The rest are dropped.
    overrun = 1'b1;
    record_room = 1'b0;
    earlier_drops = dropped;
    repeat (12) send(99);
    if (dropped - earlier_drops != 6)
      fail($sformatf("%0d of 12 commands dropped without record room, expected 6", dropped - earlier_drops));

    // CORE RESET WITH A COMMAND WAITING
    // The held command and the queued replies are lost, and the command still
    // waiting in the return receiver is taken in the first cycle after.
    @(posedge core_clk);
    reset <= 1'b1;
    repeat (50) @(posedge core_clk);
    if (to_capture.size() != 1 || to_execute.size() != 1 || to_reply.size() != 4)
      fail($sformatf("%0d waiting, %0d held and %0d queued at the core reset, expected 1, 1, 4",
                     to_capture.size(), to_execute.size(), to_reply.size()));
    discarded += to_execute.size() + to_reply.size();
    to_execute.delete();
    to_reply.delete();
    @(negedge core_clk);
    reset <= 1'b0;
    #1000;
    if (!dut.take)
      fail("waiting command not taken in the first cycle after the core reset");
    overrun = 1'b0;
    record_room = 1'b1;
    repeat (2000) @(posedge core_clk);

    // OUTPUT RESET WITH A COMMAND WAITING
    // cmd_present low discards the command the core has not taken and
    // acknowledges it to the restarted receiver.
    record_room = 1'b0;
    repeat (6) send(99);
    if (to_capture.size() != 1)
      fail($sformatf("%0d commands waiting at the output reset, expected 1", to_capture.size()));
    @(posedge out_clk);
    cmd_present <= 1'b0;
    repeat (30) @(posedge out_clk);
    if (!acknowledged)
      fail("command discarded by the output reset not acknowledged");
    discarded += to_capture.size();
    to_capture.delete();
    cmd_present <= 1'b1;
    record_room = 1'b1;
    repeat (20) send(99);
    repeat (2000) @(posedge core_clk);

    if (to_capture.size() != 0 || to_execute.size() != 0 || to_reply.size() != 0)
      fail($sformatf("%0d commands not captured, %0d not executed, %0d without reply",
                     to_capture.size(), to_execute.size(), to_reply.size()));
    if (sent != captured + dropped + 1 || answered + 1 != captured || replies + 4 != answered)
      fail($sformatf("sent %0d dropped %0d captured %0d taken %0d replied %0d", sent, dropped,
                     captured, answered, replies));
    if (group_reads < 100)
      fail($sformatf("only %0d group reads answered", group_reads));
    if (errors == 0)
      $display("PASS tb_command_receiver, %0d commands, %0d group reads, %0d dropped, %0d lost in resets",
               sent, group_reads, dropped, discarded);
    else
      $display("FAIL tb_command_receiver, %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000_000);
    $display("FAIL tb_command_receiver timeout");
    $finish;
  end

endmodule
