// SECDED scrubber of a FIFO memory through the write port, in the write clock domain.
module async_fifo_scrubber #(
  parameter int DEPTH = 2048,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    flushing,
  input  logic                    wr_en,            // port A taken by the writer
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [ADDRESS_BITS-1:0] read_address,     // read pointer after its synchroniser

  // PORT A, used only while wr_en is low
  output logic                    scrub_read,
  output logic                    scrub_write,
  output logic [ADDRESS_BITS-1:0] scrub_address,
  output logic [71:0]             scrub_data,
  input  logic [71:0]             a_rdata,

  output logic                    corrected         // one pulse per word written back
);

  // One read every 176 cycles, 2048 words in 5.0 ms at 72.144 MHz. A read
  // that finds no free port-A cycle in its interval is owed, so a pass keeps
  // its length as long as the writer leaves one cycle in 176 free on average.
  localparam int INTERVAL = 176;

  // The reader may be up to about eight words past the synchronised pointer
  // and the registered band test, and port B reads the word at its pointer in
  // every cycle. A write-back inside the band could meet that read, so it is
  // dropped there.
  localparam int BAND_BEHIND = 4;
  localparam int BAND_WORDS = 32;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READ = 3'd1;      // waiting for a free port-A cycle
  localparam logic [2:0] CAPTURE = 3'd2;   // read data on a_rdata
  localparam logic [2:0] CHECK = 3'd3;     // syndrome, one turn of the word register
  localparam logic [2:0] FIX = 3'd4;       // correction, a second turn
  localparam logic [2:0] HOLD = 3'd5;      // write-back waiting for a free cycle

  // The word register turns by eight Hamming positions per cycle, so a full
  // turn takes nine steps and leaves every bit where it started.
  localparam logic [3:0] STEP_LAST = 4'd8;

  localparam int STATE_BITS = 3 + ADDRESS_BITS + 8 + 8 + 1 + ADDRESS_BITS + 1 + 4 + 7 + 1;

  // COPIES
  logic [STATE_BITS-1:0] state_a, state_b, state_c, state_next;

  tmr_register #(.WIDTH(STATE_BITS)) copy_a (
    .clk, .reset, .next(state_next), .state_q(state_a)
  );
  tmr_register #(.WIDTH(STATE_BITS)) copy_b (
    .clk, .reset, .next(state_next), .state_q(state_b)
  );
  tmr_register #(.WIDTH(STATE_BITS)) copy_c (
    .clk, .reset, .next(state_next), .state_q(state_c)
  );

  // VOTED STATE
  logic [STATE_BITS-1:0]   state;
  logic [2:0]              phase;
  logic [ADDRESS_BITS-1:0] address;
  logic [7:0]              timer;
  logic [7:0]              owed;           // reads due, saturating
  logic                    cancel;         // the writer wrote the word after its read
  logic [ADDRESS_BITS-1:0] read_seen;
  logic                    in_band;        // word inside the guard band, one cycle old
  logic [3:0]              step;           // turn step in check and fix
  logic [6:0]              syndrome_q;     // built up during the check turn
  logic                    parity_q;

  vote3 #(.WIDTH(STATE_BITS)) state_voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  assign {phase, address, timer, owed, cancel, read_seen, in_band, step, syndrome_q,
          parity_q} = state;

  // WORD
  // A data register in Hamming position order: the overall parity at
  // position 0, check bit k at 2^k and the data bits at the other positions.
  // An upset in it gives either a double error, which is not written back, or
  // at most one wrong bit in the word written back, which SECDED still
  // corrects. The syndrome and the step are control state, because a wrong
  // one would flip a second bit of a word with an error.
  logic [71:0] word_q, loaded, stored;

  always_comb begin
    int data, check;
    data = 0;
    check = 0;
    loaded[0] = a_rdata[71];
    stored[71] = word_q[0];
    for (int position = 1; position < 72; position++)
      if ((position & (position - 1)) == 0) begin
        loaded[position] = a_rdata[64 + check];
        stored[64 + check] = word_q[position];
        check++;
      end else begin
        loaded[position] = a_rdata[data];
        stored[data] = word_q[position];
        data++;
      end
  end

  // TURN
  // Positions 8 x step to 8 x step + 7 leave at the bottom and come back in
  // at the top, the position named by the syndrome flipped in the fix turn.
  logic [7:0] window, flip;
  logic       window_parity;
  logic [2:0] window_position;

  assign window = word_q[7:0];
  assign window_parity = ^window;
  assign window_position = {^(window & 8'hF0), ^(window & 8'hCC), ^(window & 8'hAA)};

  always_comb
    for (int bit_index = 0; bit_index < 8; bit_index++)
      flip[bit_index] = phase == FIX && syndrome_q == {step, 3'(bit_index)};

  always_ff @(posedge clk)
    if (phase == CAPTURE)
      word_q <= loaded;
    else if (phase == CHECK || phase == FIX)
      word_q <= {window ^ flip, word_q[71:8]};

  // DECISIONS
  logic tick, hit, in_band_next, turn_end, correctable, write_back, done;
  logic [ADDRESS_BITS-1:0] offset;

  assign tick = timer == 8'(INTERVAL - 1);
  assign hit = wr_en && write_address == address;
  assign offset = address - read_seen + ADDRESS_BITS'(BAND_BEHIND);
  assign in_band_next = offset < ADDRESS_BITS'(BAND_WORDS);
  assign turn_end = step == STEP_LAST;
  assign correctable = parity_q && syndrome_q < 7'd72;

  assign scrub_read = phase == READ && !wr_en;
  assign write_back = phase == HOLD && !wr_en && !cancel && !flushing && !in_band;
  assign scrub_write = write_back;
  assign scrub_address = address;
  assign scrub_data = stored;
  assign corrected = write_back;

  assign done = (phase == FIX && !correctable) || write_back
                || (phase == HOLD && (cancel || flushing || in_band));

  // NEXT STATE
  logic [2:0] phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE:    if (owed != 8'd0) phase_next = READ;
      READ:    if (!wr_en) phase_next = CAPTURE;
      CAPTURE: phase_next = CHECK;
      CHECK:   if (turn_end) phase_next = FIX;
      FIX:     if (!correctable) phase_next = IDLE;
               else if (turn_end) phase_next = HOLD;
      HOLD:    if (done) phase_next = IDLE;
      default: phase_next = IDLE;
    endcase
  end

  logic [7:0] owed_next;

  always_comb begin
    owed_next = owed;
    if (tick && !scrub_read && owed != 8'hFF)
      owed_next = owed + 8'd1;
    else if (!tick && scrub_read)
      owed_next = owed - 8'd1;
  end

  logic [3:0] step_next;
  logic [6:0] syndrome_next;
  logic       parity_next;

  always_comb begin
    step_next = '0;
    if ((phase == CHECK || phase == FIX) && !turn_end)
      step_next = step + 4'd1;

    syndrome_next = syndrome_q;
    parity_next = parity_q;
    if (phase == CAPTURE) begin
      syndrome_next = '0;
      parity_next = 1'b0;
    end else if (phase == CHECK) begin
      syndrome_next = syndrome_q ^ {window_parity ? step : 4'd0, window_position};
      parity_next = parity_q ^ window_parity;
    end
  end

  assign state_next = {phase_next,
                       address + ADDRESS_BITS'(done),
                       tick ? 8'd0 : timer + 8'd1,
                       owed_next,
                       phase_next != IDLE && phase != READ && (cancel || hit),
                       read_address,
                       in_band_next,
                       step_next,
                       syndrome_next,
                       parity_next};

endmodule
