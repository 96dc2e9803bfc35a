// Return receiver testbench: the first command after an output-domain reset, swept over start time and bit phase.
`timescale 1fs/1fs
module tb_return_restart;

  import tb_8b10b_pkg::*;

  localparam realtime HALF = 4990020.0;          // 100.2 MHz, one bit per cycle
  localparam realtime BIT = 2.0 * HALF;
  localparam realtime CORE_HALF = 6930555.0;     // 72.144 MHz

  localparam int PHASES = 16;                    // host bit phases, in sixteenths of a bit
  localparam int LAST_START = 60;                // latest start, in cycles after the release
  localparam int RESET_CYCLES = 24;

  logic clk = 1'b0;
  logic core_clk = 1'b0;
  always #(HALF) clk = ~clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  logic        reset = 1'b1;
  logic        core_reset = 1'b1;
  logic [3:0]  iddr_q = '0;
  logic        xoff, cmd_toggle, cmd_present, cmd_acknowledge;
  logic [7:0]  held_opcode, held_tag, held_dropped, held_first_dropped, held_errors;
  logic [15:0] held_address;
  logic [31:0] held_data;

  return_receiver dut (
    .clk, .reset, .iddr_q, .xoff, .cmd_toggle, .cmd_present, .cmd_opcode(held_opcode),
    .cmd_tag(held_tag), .cmd_address(held_address), .cmd_data(held_data), .cmd_dropped(held_dropped),
    .cmd_first_dropped(held_first_dropped), .cmd_errors(held_errors), .cmd_acknowledge
  );

  logic        cmd_valid;
  logic [7:0]  cmd_opcode, cmd_tag, cmd_dropped, cmd_first_dropped, cmd_errors;
  logic [15:0] cmd_address;
  logic [31:0] cmd_data;

  command_receiver receiver (
    .clk(core_clk), .reset(core_reset), .cmd_toggle, .cmd_present, .held_opcode, .held_tag,
    .held_address, .held_data, .held_dropped, .held_first_dropped, .held_errors, .cmd_acknowledge,
    .cmd_valid, .cmd_ready(1'b1), .cmd_opcode, .cmd_tag, .cmd_address, .cmd_data, .cmd_dropped,
    .cmd_first_dropped, .cmd_errors
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  // LINE
  // Bit i of the stream is on the pin from position i + phase to i + 1 + phase,
  // in cycles. Every posedge takes four samples a quarter cycle apart.
  bit      line[$];
  bit      disparity = 1'b0;
  real     phase = 0.0;            // host bit phase, in bits
  real     next_phase = 0.0;
  longint  line_start = 0;         // index of line[0] in the stream
  longint  cycle = 0;
  longint  assert_cycle = -1, release_cycle = -1;

  function automatic longint line_end();
    return line_start + longint'(line.size());
  endfunction

  task automatic send(input logic [7:0] value, input bit k);
    bit after;
    logic [9:0] code;
    code = encode(value, k, disparity, after);
    disparity = after;
    for (int index = 9; index >= 0; index--)
      line.push_back(code[index]);
  endtask

  always @(posedge clk) begin
    logic [3:0] samples;
    for (int sample = 0; sample < 4; sample++) begin
      longint bit_index;
      bit_index = longint'($floor(real'(cycle) + sample / 4.0 - phase));
      if (bit_index < line_start || bit_index >= line_end())
        samples[sample] = 1'b0;
      else
        samples[sample] = line[bit_index - line_start];
    end
    iddr_q <= samples;

    // The receiver leaves reset in the edge after release_cycle, and the
    // samples of release_cycle are the first it takes.
    if (cycle == assert_cycle) begin
      reset <= 1'b1;
      phase = next_phase;
    end
    if (cycle == release_cycle)
      reset <= 1'b0;

    cycle++;
    while (line.size() > 64 && longint'($floor(real'(cycle) - phase)) - line_start > 32) begin
      void'(line.pop_front());
      line_start++;
    end
  end

  // Idles ahead of the sampler, so that the line never runs dry
  task automatic idles_until(input longint horizon);
    while (line_end() < horizon + 200)
      send(8'hBC, 1'b1);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      idles_until(cycle);
      @(posedge clk);
    end
  endtask

  // COMMANDS
  typedef struct packed {
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
  } command_t;

  command_t expected[$];
  int       taken = 0;

  task automatic command(input command_t value);
    logic [7:0] bytes[8];
    logic [7:0] crc;
    bytes = '{value.opcode, value.tag, value.address[7:0], value.address[15:8], value.data[7:0],
              value.data[15:8], value.data[23:16], value.data[31:24]};
    crc = 8'd0;
    foreach (bytes[index])
      crc = crc8(crc, bytes[index]);
    send(8'hFB, 1'b1);
    foreach (bytes[index])
      send(bytes[index], 1'b0);
    send(crc, 1'b0);
  endtask

  // Every command is taken by the core once, intact, and carries no drop
  // and no command error.
  always @(posedge core_clk)
    if (cmd_valid) begin
      taken++;
      if (expected.size() == 0) begin
        fail($sformatf("command %h taken, none expected", {cmd_opcode, cmd_tag, cmd_address, cmd_data}));
      end else begin
        command_t want;
        want = expected.pop_front();
        if ({cmd_opcode, cmd_tag, cmd_address, cmd_data} != want)
          fail($sformatf("command %h taken, expected %h", {cmd_opcode, cmd_tag, cmd_address, cmd_data}, want));
      end
      if (cmd_dropped != 0 || cmd_first_dropped != 0 || cmd_errors != 0)
        fail($sformatf("command carries %0d dropped from tag %0d and %0d errors", cmd_dropped,
                       cmd_first_dropped, cmd_errors));
    end

  // SWEEP
  // For every phase the command starts 0 to LAST_START cycles after the
  // release, which puts the last idle before it at every character phase of
  // the release, several times over.
  initial begin
    int trials, lost;
    int lost_at[LAST_START + 1];

    trials = 0;
    lost = 0;
    foreach (lost_at[index])
      lost_at[index] = 0;
    idles_until(0);
    repeat (10) @(posedge core_clk);
    core_reset <= 1'b0;

    for (int step = 0; step < PHASES; step++) begin
      for (int start = 0; start <= LAST_START; start++) begin
        longint  command_start;
        command_t value;
        int      taken_before;

        // The phase moves only while the receiver is in reset.
        idles_until(cycle);
        command_start = line_end() + 10 * ((RESET_CYCLES + LAST_START + 20) / 10);
        while (line_end() < command_start)
          send(8'hBC, 1'b1);
        release_cycle = command_start - start;
        assert_cycle = release_cycle - RESET_CYCLES;
        next_phase = (step + 0.5) / PHASES;

        value = {8'h01, 8'(trials + 1), 16'($urandom), 32'd0};
        expected.push_back(value);
        taken_before = taken;
        command(value);
        wait_cycle(command_start + 100 + 300);
        if (taken == taken_before) begin
          lost++;
          lost_at[start]++;
          void'(expected.pop_back());
          fail($sformatf("phase %0d/%0d, command starting %0d cycles after the release: not received",
                         step, PHASES, start));
        end
        trials++;
      end
    end

    repeat (50) @(posedge core_clk);
    if (expected.size() != 0)
      fail($sformatf("%0d commands not taken at the end", expected.size()));
    $display("%0d starts over %0d phases, %0d received, %0d lost", trials, PHASES, trials - lost, lost);
    foreach (lost_at[index])
      if (lost_at[index] != 0)
        $display("  %0d lost starting %0d cycles after the release", lost_at[index], index);
    if (errors == 0)
      $display("PASS tb_return_restart");
    else
      $display("FAIL tb_return_restart, %0d errors", errors);
    $finish;
  end

endmodule
