// Block ageing by the elink decoder under the aligner's frame spacing, one tick per slot per 18 cycles.
module frame_time_tb;
  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        frame_valid = 1'b0;
  logic        step_valid, frame_tick, slot_restart, lane_realigned, slot_realigned;
  logic        char_valid, char_k, char_error, char_rs_bad, sc_valid;
  logic [1:0]  char_slot;
  logic [7:0]  char_byte;
  logic [63:0] sc_group;
  logic [15:0] sc_count;

  decoder_tb_top decoder (.clk, .reset, .in_valid(frame_valid), .in_data(84'd0), .in_deliver(1'b0),
                         .in_first(1'b0), .in_uncorrectable(1'b0), .lane_lost(1'b0), .mode(2'd0), .step_valid, .char_slot,
                         .frame_tick, .slot_restart, .lane_realigned, .slot_realigned, .char_valid,
                         .char_byte, .char_k, .char_error, .char_rs_bad, .sc_enable(1'b0), .sc_valid,
                         .sc_group, .sc_count);

  always #5 clk = ~clk;

  // TICK COUNT
  int  ticks [4];
  bit  counting;
  int  spacing;
  int  frames;
  int  cycles;
  bit  failed;

  always @(posedge clk)
    if (counting && frame_tick) ticks[char_slot]++;

  // Frames that are not delivered, as in the search, at +spacing=N cycles.
  // The model ages every slot once per frame time of 18 cycles, so each slot
  // must see that many ticks, give or take the one in progress.
  initial begin
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 18;
    frames = 120;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (20) @(posedge clk);
    counting <= 1'b1;
    for (int f = 0; f < frames; f++) begin
      frame_valid <= 1'b1;
      @(posedge clk);
      frame_valid <= 1'b0;
      repeat (spacing - 1) @(posedge clk);
    end
    counting <= 1'b0;
    cycles = frames * spacing;
    for (int slot = 0; slot < 4; slot++) begin
      $display("slot %0d: %0d ticks in %0d cycles (%0d frame times)", slot, ticks[slot], cycles, cycles / 18);
      if (ticks[slot] < cycles / 18 - 1 || ticks[slot] > cycles / 18 + 1) failed = 1'b1;
    end
    if (failed) $fatal(1, "FAIL frame spacing %0d: block age differs from elapsed frame times", spacing);
    $display("PASS frame spacing %0d", spacing);
    $finish;
  end
endmodule
