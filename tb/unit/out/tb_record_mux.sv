// Record mux testbench: lane and held records out whole, formed as specified, in round-robin order.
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

  record_mux #(.LANES(LANES), .SOURCES(SOURCES)) dut (
    .clk, .reset, .lane_valid, .lane_record, .lane_group, .lane_load, .lane_hold, .source_valid,
    .source_record, .source_ready, .lane_peek(), .lane_read(1'b0), .lane_read_index('0),
    .lane_read_done(), .lane_read_data(), .wr_en, .wr_data, .record_space
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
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

  for (genvar n = 0; n < LANES; n++) begin : lanes
    assign lane_valid[n] = lane_queue[n].size() != 0;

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
      if (lane_hold[n] && lane_record[n] == '0 && lane_group[n] == '0)
        fail($sformatf("lane %0d held without a load", n));
      if (generating && lane_queue[n].size() < 3 && $urandom_range(99) < 3)
        new_lane_record(n);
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
    valid_before = '0;
    space_before = '0;

    repeat (5) @(posedge clk);
    reset <= 1'b0;

    for (int round = 0; round < 40; round++) begin
      repeat (500 + $urandom_range(500)) begin
        @(posedge clk);
        record_space <= ($urandom_range(99) < 70);
      end
      // core reset in mid-traffic, then an access in the first cycle after
      @(posedge clk);
      reset <= 1'b1;
      record_space <= 1'b1;
      repeat (1 + $urandom_range(3)) @(posedge clk);
      reset <= 1'b0;
    end

    generating = 1'b0;
    record_space <= 1'b1;
    repeat (3000) @(posedge clk);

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
      $display("PASS tb_record_mux, %0d records", records);
    else
      $display("FAIL tb_record_mux, %0d errors", errors);
    $finish;
  end

endmodule
