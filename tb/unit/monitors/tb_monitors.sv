// Unit testbench of the monitors: fold schedule, counts against a scoreboard, replies and upsets.
`timescale 1ns/1ps
module tb_monitors;
  import monitors_pkg::*;

  localparam int ROUND = POSITIONS * PAIRS;

  logic                        clk = 1'b0;
  logic                        power_on_reset = 1'b1;
  logic [15:0][EVENT_BITS-1:0] lane_events = '0;
  logic [15:0]                 buffer_corrected = '0;
  logic [15:0]                 buffer_uncorrectable = '0;
  logic [UPSET_INPUTS-1:0]     upset_events = '0;
  logic                        request = 1'b0;
  logic [7:0]                  opcode = 8'h01;
  logic [7:0]                  address = '0;
  logic                        done;
  logic [31:0]                 read_data;
  logic [7:0]                  status;

  int  plant = 0;
  int  seed = 1;
  int  failures = 0;

  monitors dut (.clk, .power_on_reset, .lane_events, .buffer_corrected, .buffer_uncorrectable,
                .upset_events, .request, .opcode, .address, .done, .read_data, .status);

  always #6.93 clk = !clk;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    failures++;
  endtask

  // SCOREBOARD
  // Expected counters, 32 bits, indexed by the low address byte.
  logic [31:0] expected [256];
  bit          counting = 1'b0;
  bit          driving = 1'b0;

  // An upset that the bench plants itself is added to column 0 or 1 of the
  // global row by the check that follows it.
  function automatic int unsigned ones(input logic [15:0] bits);
    int unsigned total = 0;
    for (int i = 0; i < 16; i++) total += bits[i];
    return total;
  endfunction

  always @(posedge clk)
    if (counting) begin
      for (int lane = 0; lane < 16; lane++) begin
        expected[16 * 0 + lane]  += lane_events[lane][EVENT_FRAME];
        expected[16 * 1 + lane]  += lane_events[lane][EVENT_HEADER];
        expected[16 * 2 + lane]  += lane_events[lane][EVENT_CORRECTED +: 3];
        expected[16 * 3 + lane]  += lane_events[lane][EVENT_FAILED +: 2];
        expected[16 * 4 + lane]  += lane_events[lane][EVENT_CHARACTER];
        expected[16 * 5 + lane]  += lane_events[lane][EVENT_LOST];
        expected[16 * 6 + lane]  += lane_events[lane][EVENT_RELOCKED];
        expected[16 * 7 + lane]  += lane_events[lane][EVENT_RECENTRED];
        expected[16 * 8 + lane]  += lane_events[lane][EVENT_CHUNK];
        expected[16 * 9 + lane]  += lane_events[lane][EVENT_BLOCK];
        expected[16 * 10 + lane] += lane_events[lane][EVENT_OVERFLOW];
      end
      expected[8'hF2] += ones(buffer_corrected);
      expected[8'hF3] += ones(buffer_uncorrectable);
      for (int column = 4; column < 15; column++)
        expected[8'hF0 + column] += upset_events[column - 4];
    end

  // STIMULUS
  // Every input at the fastest rate the specification allows, with random
  // gaps, so that the pre-counter widths are exercised near their bounds.
  int unsigned frame_phase [16];
  int          last_rare [16][3];
  int          last_block [16];
  int          last_overflow [16];
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (driving) begin
      for (int lane = 0; lane < 16; lane++) begin
        logic [EVENT_BITS-1:0] e;
        e = '0;
        if (cycle % 18 == frame_phase[lane] && $urandom_range(9) != 0) begin
          e[EVENT_FRAME] = 1'b1;
          e[EVENT_HEADER] = $urandom_range(3) == 0;
          e[EVENT_CORRECTED +: 3] = 3'($urandom_range(4));
          e[EVENT_FAILED +: 2] = 2'($urandom_range(2));
        end
        if (cycle % 2 == 0)
          e[EVENT_CHARACTER] = $urandom_range(1);
        if (cycle % 4 == 1)
          e[EVENT_CHUNK] = $urandom_range(3) != 0;
        for (int k = 0; k < 3; k++)
          if (cycle - last_rare[lane][k] >= 234 && $urandom_range(99) == 0) begin
            e[EVENT_LOST + k] = 1'b1;
            last_rare[lane][k] = cycle;
          end
        if (cycle - last_block[lane] >= 27 && $urandom_range(3) == 0) begin
          e[EVENT_BLOCK] = 1'b1;
          last_block[lane] = cycle;
        end
        if (cycle - last_overflow[lane] >= 27 && $urandom_range(7) == 0) begin
          e[EVENT_OVERFLOW] = 1'b1;
          last_overflow[lane] = cycle;
        end
        if (plant == 2 && lane == 3)
          e[EVENT_FRAME] = 1'b1;                 // every cycle, far past the rate
        lane_events[lane] <= e;
      end
      buffer_corrected     <= 16'($urandom) & 16'($urandom);
      buffer_uncorrectable <= 16'($urandom) & 16'($urandom) & 16'($urandom);
      upset_events         <= UPSET_INPUTS'($urandom) & UPSET_INPUTS'($urandom);
    end else begin
      lane_events          <= '0;
      buffer_corrected     <= '0;
      buffer_uncorrectable <= '0;
      upset_events         <= '0;
    end
  end

  // FOLD SCHEDULE CHECK
  // The RAM accesses of every cycle are compared with the schedule computed
  // here from the count of cycles since the clear ended.
  int schedule_cycle = -1;
  int scrubbed [512];
  int folds_checked = 0;

  function automatic bit fold_slot(input int slot);
    return !spare(5'(slot % POSITIONS));
  endfunction

  function automatic int word_of(input int slot);
    return 16 * ((slot / POSITIONS) % PAIRS) + lane_at(5'(slot % POSITIONS));
  endfunction

  function automatic bit scrub_slot(input int slot);
    return slot % POSITIONS == EARLY_SPARE && (slot / POSITIONS) % PAIRS == PAIRS - 1;
  endfunction

  always @(posedge clk) begin
    if (power_on_reset || dut.s.clearing) begin
      schedule_cycle <= -1;
    end else begin
      int k, back;
      k = schedule_cycle + 1 + (plant == 1 ? 1 : 0);
      schedule_cycle <= schedule_cycle + 1;

      // read port
      if (fold_slot(k)) begin
        if (!dut.read_enable || dut.read_address != 9'(word_of(k)))
          fail($sformatf("cycle %0d: fold read %0b at %0d, expected word %0d", k,
                         dut.read_enable, dut.read_address, word_of(k)));
        else
          folds_checked++;
      end else if (scrub_slot(k)) begin
        if (dut.read_enable)
          scrubbed[dut.read_address] = cycle;
        if (dut.read_enable == folded(dut.s.pointer))
          fail($sformatf("cycle %0d: scrub read enable %0b at %0d", k, dut.read_enable,
                         dut.s.pointer));
      end

      // write port, which after the clear writes the zero sums of the slots
      // before it as if the round had run
      back = (k - 4 + ROUND) % ROUND;
      if (fold_slot(back)) begin
        if (!dut.write_enable || dut.write_address != 9'(word_of(back)))
          fail($sformatf("cycle %0d: fold write %0b at %0d, expected word %0d", k,
                         dut.write_enable, dut.write_address, word_of(back)));
      end else if (dut.write_enable && !dut.s.scrub_write) begin
        fail($sformatf("cycle %0d: write outside a fold slot", k));
      end
    end
  end

  // REGISTER ACCESS
  int longest = 0;

  task automatic command(input logic [7:0] op, input logic [7:0] at, output logic [31:0] data,
                         output logic [7:0] result);
    int waited = 0;
    @(negedge clk);
    opcode  = op;
    address = at;
    request = 1'b1;
    forever begin
      @(posedge clk);
      #0.1;
      if (done) break;
      waited++;
    end
    // done is sampled just after the edge, in the cycle it was high
    data   = read_data;
    result = status;
    if (waited > longest)
      longest = waited;
    // The request is high from the cycle before the first edge, so 19 is a
    // reply 20 cycles after the request rises.
    if (waited > 19)
      fail($sformatf("reply to 0x%02h after %0d cycles", at, waited));
    @(negedge clk);
    request = 1'b0;
  endtask

  task automatic read_all(input string when);
    logic [31:0] data;
    logic [7:0]  result;
    for (int at = 0; at < 256; at++) begin
      bit is_mapped;
      is_mapped = (at >> 4) < LANE_ROWS || (at >> 4) == GLOBAL_ROW;
      command(8'h01, 8'(at), data, result);
      if (!is_mapped && (result != 8'd1 || data != 0))
        fail($sformatf("%s: unmapped 0x01%02h gave status %0d data %0d", when, at, result, data));
      if (is_mapped && (result != 8'd0 || data != expected[at]))
        fail($sformatf("%s: 0x01%02h read %0d status %0d, expected %0d", when, at, data, result,
                       expected[at]));
    end
  endtask

  // UPSETS
  task automatic flip(input int word, input int bit_index);
    if (bit_index < 36)
      dut.ram.halves[0].block.wide[word][bit_index] = !dut.ram.halves[0].block.wide[word][bit_index];
    else
      dut.ram.halves[1].block.wide[word][bit_index - 36] =
        !dut.ram.halves[1].block.wide[word][bit_index - 36];
  endtask

  // Reads during traffic never see a counter go back.
  logic [31:0] seen [256];

  task automatic traffic(input int rounds);
    logic [31:0] data;
    logic [7:0]  result;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 24; i++) begin
        int at;
        at = (i < 12) ? 16 * i + $urandom_range(15) : 8'hF0 + $urandom_range(15);
        if ((at >> 4) >= LANE_ROWS && (at >> 4) != GLOBAL_ROW) continue;
        command(8'h01, 8'(at), data, result);
        if (data < seen[at]) fail($sformatf("0x01%02h went back from %0d to %0d", at, seen[at], data));
        seen[at] = data;
      end
      repeat ($urandom_range(400)) @(posedge clk);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [7:0]  result;
    int          last_scrub;

    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 256; i++) expected[i] = '0;
    for (int i = 0; i < 256; i++) seen[i] = '0;
    for (int i = 0; i < 512; i++) scrubbed[i] = -1;
    for (int lane = 0; lane < 16; lane++) begin
      frame_phase[lane] = $urandom_range(17);
      last_block[lane] = -1000;
      last_overflow[lane] = -1000;
      for (int k = 0; k < 3; k++) last_rare[lane][k] = -1000;
    end

    repeat (20) @(posedge clk);
    @(negedge clk);
    power_on_reset = 1'b0;

    // no answer during the clear
    opcode = 8'h02;
    address = 8'h00;
    request = 1'b1;
    repeat (400) begin
      @(posedge clk);
      #0.1;
      if (done) fail("command answered during the clear");
    end
    @(negedge clk);
    request = 1'b0;
    wait (!dut.s.clearing);
    @(negedge clk);

    // every counter reads zero after power-on
    read_all("after clear");

    // writes and unmapped addresses
    command(8'h02, 8'h05, data, result);
    if (result != 8'd3) fail($sformatf("write to a counter answered %0d", result));
    command(8'h02, 8'hB0, data, result);
    if (result != 8'd1) fail($sformatf("write to row 11 answered %0d", result));

    // traffic with reads, then quiet and a full check
    counting = 1'b1;
    driving = 1'b1;
    traffic(40);
    @(negedge clk);
    driving = 1'b0;
    repeat (200) @(posedge clk);
    counting = 1'b0;
    read_all("after traffic");

    // statistics RAM upsets: a folded word, then an unfolded word
    flip(8 * 4 + 3, 17);
    if (plant != 3) expected[8'hF0] += 1;
    repeat (ROUND + 10) @(posedge clk);
    read_all("after a flip in a folded word");

    flip(300, 40);
    expected[8'hF0] += 1;
    flip(301, 2);
    flip(301, 50);
    expected[8'hF1] += 1;
    repeat (512 * ROUND + 200) @(posedge clk);
    read_all("after flips in unfolded words");
    if (dut.ram.halves[0].block.wide[300] != 0 || dut.ram.halves[1].block.wide[300] != 0 ||
        dut.ram.halves[0].block.wide[301] != 0 || dut.ram.halves[1].block.wide[301] != 0)
      fail("scrubber left an unfolded word nonzero");

    // every word read by the scrubber or rewritten by its fold in one pass
    last_scrub = 0;
    for (int word = 0; word < 512; word++)
      if (!folded(9'(word)) && scrubbed[word] < cycle - 512 * ROUND - 2 * ROUND)
        fail($sformatf("word %0d not scrubbed in the last pass", word));

    // control copy upset
    @(negedge clk);
    dut.copy_b.state_reg[5] = !dut.copy_b.state_reg[5];
    expected[8'hFF] += 1;
    repeat (2 * ROUND) @(posedge clk);
    read_all("after a control copy flip");

    // CLEARS IN TRAFFIC
    // power_on_reset at a random moment while every input runs, after the
    // traffic has left counts in most words. With no event after it, every
    // counter reads zero, also the word of lane 15 in pair 5, whose fold is
    // the first after the clear.
    for (int clear = 0; clear < 4; clear++) begin
      int held;
      counting = 1'b1;
      driving = 1'b1;
      traffic(8);
      repeat ($urandom_range(2 * ROUND)) @(posedge clk);
      @(negedge clk);
      power_on_reset = 1'b1;
      driving = 1'b0;
      counting = 1'b0;
      held = $urandom_range(2, 40);
      repeat (held) @(posedge clk);
      @(negedge clk);
      power_on_reset = 1'b0;
      for (int i = 0; i < 256; i++) expected[i] = '0;
      for (int i = 0; i < 256; i++) seen[i] = '0;
      wait (!dut.s.clearing);
      repeat (2 * ROUND) @(posedge clk);
      read_all($sformatf("after a clear in traffic (reset of %0d cycles at cycle %0d)", held, cycle - held));
    end

    $display("%0d fold slots checked, longest reply %0d cycles, %0d failures", folds_checked, longest,
             failures);
    if (failures == 0 && folds_checked > 0) begin
      $display("PASS");
      $finish;
    end
    $fatal(1, "monitors bench failed");
  end

endmodule
