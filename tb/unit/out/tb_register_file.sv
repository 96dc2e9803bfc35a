// Register file and record mux testbench: reads, writes, statuses, group reads and reply order.
`timescale 1fs/1fs
module tb_register_file;

  import fla_pkg::*;

  logic clk = 1'b0;
  always #(6930555) clk = ~clk;

  logic power_on_reset = 1'b1, reset = 1'b1;
  logic cmd_valid = 1'b0, cmd_ready;
  logic [7:0] cmd_opcode, cmd_tag;
  logic [15:0] cmd_address;
  logic [31:0] cmd_data;
  logic [7:0] cmd_dropped = '0, cmd_first_dropped = '0, cmd_errors = '0;
  logic [10:0][31:0] counters;
  logic reply_valid, reply_ready;
  logic [127:0] reply_record;
  logic [15:0][1:0] lane_mode;
  logic [15:0] sc_enable, lane_disable, realign, flush_frames;
  logic [31:0] busy_level;
  logic [15:0][23:0] lane_status;
  logic lane_read, lane_read_done;
  logic [3:0] lane_read_index;
  logic [63:0] lane_read_data;

  register_file dut (
    .clk, .power_on_reset, .reset, .cmd_valid, .cmd_ready, .cmd_opcode, .cmd_tag, .cmd_address, .cmd_data,
    .cmd_dropped, .cmd_first_dropped, .cmd_errors,
    .reply_valid, .reply_record, .reply_ready, .lane_mode, .sc_enable, .lane_disable, .realign,
    .flush_frames, .busy_level, .lane_status,
    .counters, .counters_mapped(11'b000_0011_1111),
    .monitor_request(), .monitor_done(1'b1), .monitor_read_data('0), .monitor_status(8'd1),
    .lane_read, .lane_read_index, .lane_read_done, .lane_read_data,
    .flash_request(), .flash_done(1'b1), .flash_read_data('0), .flash_status(8'd1)
  );

  // a second source competes for the record FIFO
  logic [1:0]        source_valid;
  logic [1:0][127:0] source_record;
  logic [1:0]        source_ready;
  logic              wr_en, record_space = 1'b1;
  logic [71:0]       wr_data;
  logic              other_valid = 1'b0;

  assign source_valid = {other_valid, reply_valid};
  assign source_record = {{120'h0, 8'h00} | 128'h0305, reply_record};
  assign reply_ready = source_ready[0];

  // Sixteen lanes without records, whose group registers load the lane's
  // group on a peek and are cleared in the next cycle. group_log keeps the
  // group each lane held in each of the last 16 cycles.
  logic [15:0]       lane_peek;
  logic [15:0][63:0] lane_group = '0;
  logic [15:0][63:0] group_now;
  logic [63:0]       group_log[16][16];
  int                cycle = 0, group_rate = 0;   // group changes per thousand cycles and lane

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 16; lane++) begin
      lane_group[lane] <= lane_peek[lane] ? group_now[lane] : 64'd0;
      group_log[lane][cycle % 16] = group_now[lane];
      if ($urandom_range(999) < group_rate)
        group_now[lane] <= {$urandom, $urandom};
    end
  end

  record_mux #(.LANES(16), .SOURCES(2)) mux (
    .clk, .reset, .lane_valid('0), .lane_record('0), .lane_group, .lane_load(), .lane_hold(),
    .source_valid, .source_record, .source_ready, .lane_read, .lane_read_index, .lane_read_done,
    .lane_read_data, .lane_peek, .wr_en, .wr_data, .record_space
  );

  always @(posedge clk) begin
    record_space <= ($urandom_range(99) < 70);
    if (source_ready[1] || !other_valid)
      other_valid <= ($urandom_range(99) < 40);
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  // GROUP READ REQUESTS
  // Only a read of 0x0030 to 0x004F asks the mux, for the lane in its
  // address. The group two cycles before the done pulse is the one the reply
  // must carry.
  logic [63:0] sampled;
  int          requests = 0, dones = 0;
  bit          was_reading = 1'b0;

  function automatic bit group_address(input logic [15:0] address);
    return address >= REG_SLOW_CONTROL_LOW && address < REG_SLOW_CONTROL_HIGH + 16'd16;
  endfunction

  always @(posedge clk) begin
    if (lane_read) begin
      if (reset)
        fail("group read requested during reset");
      if (!cmd_valid || cmd_opcode != 8'h01 || !group_address(cmd_address))
        fail($sformatf("group read requested for opcode %h address %h", cmd_opcode, cmd_address));
      else if (lane_read_index != cmd_address[3:0])
        fail($sformatf("group read of lane %0d for address %h", lane_read_index, cmd_address));
      if (!was_reading)
        requests++;
    end
    was_reading = lane_read;
    if (lane_read_done) begin
      sampled = group_log[lane_read_index][(cycle - 2) % 16];
      dones++;
      if (!(cmd_valid && cmd_ready))
        fail("done pulse without the command taken");
    end
  end

  // RECORD CAPTURE
  logic [63:0]  word_data;
  logic         word_corrected, word_uncorrectable;
  logic [63:0]  first_half;
  bit           have_half = 1'b0;
  logic [127:0] replies[$];

  secded72_decode decoder (
    .word(wr_data), .data(word_data), .corrected(word_corrected), .uncorrectable(word_uncorrectable)
  );

  // the record FIFO is flushed by a core reset, so a cut record is dropped here too
  always @(posedge clk) begin
    if (reset)
      have_half = 1'b0;
    if (wr_en) begin
      if (word_corrected || word_uncorrectable)
        fail("record word not clean");
      if (!have_half) begin
        first_half = word_data;
        have_half = 1'b1;
      end else begin
        have_half = 1'b0;
        if (first_half[15:8] == RECORD_REPLY)
          replies.push_back({word_data, first_half});
        else if (first_half[15:0] != 16'h0305 || word_data != 64'd0)
          fail($sformatf("record halves mixed: %h %h", word_data, first_half));
      end
    end
  end

  // COMMANDS
  logic [7:0] next_tag = 8'd0;
  bit         present_now = 1'b0;   // the next command is presented in the current cycle
  logic [23:0] carried = '0;        // errors, first dropped tag, dropped

  task automatic issue(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data,
                       input logic [7:0] status_expected, input logic [31:0] data_expected);
    logic [127:0] reply;
    int           requests_before;
    requests_before = requests;
    // driven on the falling edge and held until taken
    if (present_now)
      present_now = 1'b0;
    else
      @(negedge clk);
    cmd_valid <= 1'b1;
    cmd_opcode <= opcode;
    cmd_tag <= next_tag;
    cmd_address <= address;
    cmd_data <= data;
    {cmd_errors, cmd_first_dropped, cmd_dropped} <= carried;
    #1;
    while (!cmd_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    cmd_valid <= 1'b0;
    if (opcode == 8'h01 && group_address(address))
      data_expected = address[6] ? sampled[63:32] : sampled[31:0];
    repeat (72) @(posedge clk);     // one command per microsecond at most
    if (requests - requests_before != ((opcode == 8'h01 && group_address(address)) ? 1 : 0))
      fail($sformatf("tag %0d: %0d group read requests", next_tag, requests - requests_before));
    if (replies.size() != 1) begin
      fail($sformatf("%0d replies to command %0d", replies.size(), next_tag));
      replies.delete();
    end else begin
      reply = replies.pop_front();
      if (reply != {8'd0, carried, data_expected, address, opcode, status_expected, next_tag, 8'd0,
                    RECORD_REPLY, 8'd0})
        fail($sformatf("tag %0d: reply %h, expected status %0d data %h", next_tag, reply,
                       status_expected, data_expected));
    end
    next_tag++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    issue(8'h02, address, data, 8'd0, data);
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] data_expected);
    issue(8'h01, address, 32'd0, 8'd0, data_expected);
  endtask

  int realign_pulses = 0;
  always @(posedge clk)
    realign_pulses += $countones(realign);

  initial begin
    for (int index = 0; index < 11; index++)
      counters[index] = {$urandom} | 32'h1;
    for (int lane = 0; lane < 16; lane++) begin
      lane_status[lane] = 24'(lane * 24'h010203);
      group_now[lane] = {$urandom, $urandom};
    end
    repeat (5) @(posedge clk);
    power_on_reset <= 1'b0;
    reset <= 1'b0;

    // power-on values
    read_register(REG_ID, ID_VALUE);
    read_register(REG_VERSION, VERSION_VALUE);
    read_register(REG_SCRATCH, 32'd0);
    read_register(REG_FLUSH_TIME, 32'd4008);
    if (flush_frames != 16'd4008)
      fail("flush frames after power-on");

    // read-write registers
    write_register(REG_SCRATCH, 32'hCAFE_F00D);
    read_register(REG_SCRATCH, 32'hCAFE_F00D);
    write_register(REG_FLUSH_TIME, 32'd100);
    read_register(REG_FLUSH_TIME, 32'd100);
    if (flush_frames != FLUSH_TIME_FLOOR)
      fail("flush time below the floor");
    write_register(REG_FLUSH_TIME, 32'd5000);
    if (flush_frames != 16'd5000)
      fail("flush frames after write");
    write_register(REG_BUSY_LEVEL, 32'd77);
    read_register(REG_BUSY_LEVEL, 32'd77);

    // lanes
    for (int lane = 0; lane < 16; lane++) begin
      write_register(REG_LANE_CONFIG + 16'(lane), 32'h10 | 32'(lane % 16));
      read_register(REG_LANE_CONFIG + 16'(lane), 32'(lane % 16));
      if (lane_mode[lane] != 2'(lane) || sc_enable[lane] != lane[2] || lane_disable[lane] != lane[3])
        fail($sformatf("lane %0d configuration outputs", lane));
      read_register(REG_LANE_STATUS + 16'(lane), 32'(lane_status[lane]));
    end

    // group reads of every lane, with groups completing at random during them
    group_rate = 40;
    for (int round = 0; round < 4; round++)
      for (int lane = 0; lane < 16; lane++) begin
        read_register(REG_SLOW_CONTROL_LOW + 16'(lane), 32'd0);
        read_register(REG_SLOW_CONTROL_HIGH + 16'(lane), 32'd0);
      end
    group_rate = 0;

    // no group read for a write or another opcode
    for (int lane = 0; lane < 16; lane += 3) begin
      issue(8'h02, REG_SLOW_CONTROL_LOW + 16'(lane), 32'h5A00 + 32'(lane), 8'd3, 32'h5A00 + 32'(lane));
      issue(8'h02, REG_SLOW_CONTROL_HIGH + 16'(lane), 32'h6B00 + 32'(lane), 8'd3, 32'h6B00 + 32'(lane));
      issue(8'h07, REG_SLOW_CONTROL_LOW + 16'(lane), 32'h1, 8'd2, 32'd0);
      issue(8'h00, REG_SLOW_CONTROL_HIGH + 16'(lane), 32'h1, 8'd2, 32'd0);
    end
    if (realign_pulses != 16)
      fail($sformatf("%0d realign pulses for 16 writes", realign_pulses));

    // statuses
    issue(8'h02, REG_ID, 32'h1234, 8'd3, 32'h1234);
    issue(8'h02, REG_LANE_STATUS, 32'h1, 8'd3, 32'h1);
    issue(8'h01, 16'h000D, 32'd0, 8'd1, 32'd0);
    issue(8'h01, 16'h000F, 32'd0, 8'd1, 32'd0);
    issue(8'h02, 16'h0006, 32'd3, 8'd3, 32'd3);

    // counter inputs, and the return-link sums that include the reader's own counts
    for (int index = 0; index < 6; index++)
      read_register(16'h0005 + 16'(index), counters[index]);
    read_register(16'h000B, 32'd0);
    carried = {8'd2, 8'd40, 8'd3};
    read_register(16'h000C, 32'd3);
    carried = {8'd255, 8'd0, 8'd0};
    read_register(16'h000B, 32'd257);
    carried = {8'd1, 8'd9, 8'd255};
    write_register(REG_SCRATCH, 32'hCAFE_F00D);
    carried = '0;
    read_register(16'h000B, 32'd258);
    read_register(16'h000C, 32'd258);
    issue(8'h01, 16'h0150, 32'd0, 8'd1, 32'd0);
    issue(8'h02, 16'h0201, 32'd9, 8'd1, 32'd9);
    issue(8'h07, REG_SCRATCH, 32'd5, 8'd2, 32'd0);
    read_register(REG_SCRATCH, 32'hCAFE_F00D);

    // a core reset keeps the contents
    reset <= 1'b1;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    read_register(REG_SCRATCH, 32'hCAFE_F00D);
    read_register(REG_LANE_CONFIG + 16'd5, 32'd5);
    read_register(16'h000C, 32'd258);

    // a command in the first cycle after reset ends
    reset <= 1'b1;
    @(posedge clk);
    reset <= 1'b0;
    read_register(REG_FLUSH_TIME, 32'd5000);

    // A core reset in each read phase of a group read discards it without a
    // reply, and a group read presented in the first cycle after the reset is
    // answered with its lane's group.
    for (int phase = 0; phase < 3; phase++) begin
      @(negedge clk);
      cmd_valid <= 1'b1;
      cmd_opcode <= 8'h01;
      cmd_tag <= 8'hE0 + 8'(phase);
      cmd_address <= REG_SLOW_CONTROL_LOW + 16'(4 + phase);
      {cmd_errors, cmd_first_dropped, cmd_dropped} <= '0;
      do
        @(negedge clk);
      while (lane_peek == '0);
      repeat (phase) @(negedge clk);
      reset <= 1'b1;
      cmd_valid <= 1'b0;
      @(negedge clk);
      reset <= 1'b0;
      repeat (60) @(posedge clk);
      if (replies.size() != 0)
        fail($sformatf("%0d replies to a group read cut by a reset in read phase %0d", replies.size(), phase));
      replies.delete();
      @(negedge clk);
      reset <= 1'b1;
      @(negedge clk);
      reset <= 1'b0;
      present_now = 1'b1;
      read_register(REG_SLOW_CONTROL_HIGH + 16'(9 + phase), 32'd0);
    end

    // power-on clears them
    power_on_reset <= 1'b1;
    reset <= 1'b1;
    repeat (3) @(posedge clk);
    power_on_reset <= 1'b0;
    reset <= 1'b0;
    read_register(REG_SCRATCH, 32'd0);
    read_register(REG_LANE_CONFIG + 16'd5, 32'd0);
    read_register(16'h000B, 32'd0);
    read_register(16'h000C, 32'd0);

    $display("%0d commands", next_tag);
    if (errors == 0)
      $display("PASS tb_register_file");
    else
      $display("FAIL tb_register_file, %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd1_000_000_000_000);
    $display("FAIL tb_register_file timeout");
    $finish;
  end

endmodule
