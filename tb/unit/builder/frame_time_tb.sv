// Block ageing by the elink decoders of a pair under the aligner's frame spacing, one tick per slot per 18 cycles in each lane.
module frame_time_tb;
  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic [1:0]       frame_valid = 2'b00;
  logic [1:0]       step_valid, frame_tick, slot_restart, lane_realigned, slot_realigned;
  logic [1:0]       char_valid, char_k, char_error, char_rs_bad, sc_valid;
  logic [1:0][1:0]  char_slot;
  logic [1:0][7:0]  char_byte;
  logic [1:0][63:0] sc_group;
  logic [1:0][15:0] sc_count;
  logic             turn;
  logic [6:0]       shared_fault;

  decoder_tb_top pair (.clk, .reset, .in_valid(frame_valid), .in_data('0), .in_deliver(2'b00),
                       .in_first(2'b00), .in_uncorrectable(2'b00), .lane_lost(2'b00), .mode('0),
                       .sc_enable(2'b00), .step_valid, .char_slot, .frame_tick, .slot_restart,
                       .lane_realigned, .slot_realigned, .char_valid, .char_byte, .char_k,
                       .char_error, .char_rs_bad, .sc_valid, .sc_group, .sc_count, .turn,
                       .shared_fault);

  always #5 clk = ~clk;

  // TICK COUNT
  int  ticks [2][4];
  bit  counting;
  int  spacing;
  int  offset;
  int  frames;
  int  cycles;
  bit  failed;

  always @(posedge clk)
    if (counting)
      for (int lane = 0; lane < 2; lane++)
        if (frame_tick[lane]) ticks[lane][char_slot[lane]]++;

  // Frames that are not delivered, as in the search, at +spacing=N cycles,
  // lane 1's +offset=M cycles after lane 0's. The model ages every slot once
  // per frame time of 18 cycles, so each slot must see that many ticks, give
  // or take the one in progress.
  initial begin
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 18;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    frames = 120;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (20) @(posedge clk);
    counting <= 1'b1;
    for (int f = 0; f < frames; f++)
      for (int c = 0; c < spacing; c++) begin
        frame_valid <= {c == offset, c == 0};
        @(posedge clk);
      end
    frame_valid <= 2'b00;
    counting <= 1'b0;
    cycles = frames * spacing;
    for (int lane = 0; lane < 2; lane++)
      for (int slot = 0; slot < 4; slot++) begin
        $display("lane %0d slot %0d: %0d ticks in %0d cycles (%0d frame times)", lane, slot,
                 ticks[lane][slot], cycles, cycles / 18);
        if (ticks[lane][slot] < cycles / 18 - 1 || ticks[lane][slot] > cycles / 18 + 1) failed = 1'b1;
      end
    if (failed)
      $fatal(1, "FAIL frame spacing %0d, offset %0d: block age differs from elapsed frame times",
             spacing, offset);
    $display("PASS frame spacing %0d, offset %0d", spacing, offset);
    $finish;
  end
endmodule
