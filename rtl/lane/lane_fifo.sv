// Elastic FIFO of one lane, 16 words of 20 bits between capture and core clocks.
module lane_fifo (
  // WRITE SIDE, capture clock
  input  logic        wr_clk,
  input  logic        wr_reset,
  input  logic        wr_en,
  input  logic [19:0] wr_word,

  // READ SIDE, core clock
  input  logic        rd_clk,
  input  logic        rd_reset,
  input  logic        rd_en,
  output logic [19:0] rd_word,
  output logic [4:0]  rd_level,
  output logic        rd_error,
  input  logic        restart
);

  import lane_fifo_pkg::*;

  logic [14:0] write_a, write_b, write_c;   // {closed, quiet, hold, gray, count}
  logic [8:0]  write_v;                     // {closed, hold, count}
  logic [14:0] write_next;
  logic [5:0]  read_a, read_b, read_c;      // {error, count}
  logic [5:0]  read_v;
  logic [5:0]  read_next;
  logic [5:0]  pointer;                     // {quiet, gray} after the second stage
  logic [19:0] memory [16];

  // WRITE CONTROL COPIES
  localparam logic [14:0] WRITE_RESET = {1'b1, 1'b1, 3'd7, 5'd0, 5'd0};

  tmr_register #(.WIDTH(15), .RESET(WRITE_RESET)) write_copy_a (.clk(wr_clk), .reset(wr_reset), .next(write_next),
                                                                .state_q(write_a));
  tmr_register #(.WIDTH(15), .RESET(WRITE_RESET)) write_copy_b (.clk(wr_clk), .reset(wr_reset), .next(write_next),
                                                                .state_q(write_b));
  tmr_register #(.WIDTH(15), .RESET(WRITE_RESET)) write_copy_c (.clk(wr_clk), .reset(wr_reset), .next(write_next),
                                                                .state_q(write_c));

  vote3 #(.WIDTH(9)) write_voter (.a({write_a[14], write_a[12:10], write_a[4:0]}),
                                  .b({write_b[14], write_b[12:10], write_b[4:0]}),
                                  .c({write_c[14], write_c[12:10], write_c[4:0]}), .q(write_v));

  // WRITE POINTER
  // Writes are held off for seven cycles after reset and the reader is told
  // through quiet, because a short reset would otherwise slip the word
  // stream without a pointer error on the read side. Closed repeats hold
  // being nonzero as a flag of its own, to keep the hold decode off the
  // write strobe.
  logic       closed;
  logic [2:0] hold;
  logic [4:0] write_count;
  logic [4:0] write_count_up;
  logic       write_step;

  assign closed         = write_v[8];
  assign hold           = write_v[7:5];
  assign write_count    = write_v[4:0];
  assign write_count_up = write_count + 5'd1;
  assign write_step     = wr_en && !closed;

  // The count and its Gray code are formed for both outcomes, so the write
  // strobe selects late.
  always_comb begin
    write_next[14]    = hold > 3'd1;
    write_next[13]    = hold != 3'd0;
    write_next[12:10] = (hold != 3'd0) ? hold - 3'd1 : 3'd0;
    if (write_step) write_next[9:0] = {bin_to_gray(write_count_up), write_count_up};
    else            write_next[9:0] = {bin_to_gray(write_count), write_count};
  end

  // STORAGE
  always_ff @(posedge wr_clk) begin
    if (write_step) memory[write_count[3:0]] <= wr_word;
  end

  // POINTER CROSSING
  // Each write copy passes its own two stages, and the vote comes after them.
  lane_fifo_crossing crossing (.clk(rd_clk), .reset(rd_reset), .pointer_a({write_a[13], write_a[9:5]}),
                               .pointer_b({write_b[13], write_b[9:5]}), .pointer_c({write_c[13], write_c[9:5]}),
                               .pointer);

  // READ CONTROL COPIES
  tmr_register #(.WIDTH(6)) read_copy_a (.clk(rd_clk), .reset(rd_reset), .next(read_next), .state_q(read_a));
  tmr_register #(.WIDTH(6)) read_copy_b (.clk(rd_clk), .reset(rd_reset), .next(read_next), .state_q(read_b));
  tmr_register #(.WIDTH(6)) read_copy_c (.clk(rd_clk), .reset(rd_reset), .next(read_next), .state_q(read_c));

  vote3 #(.WIDTH(6)) read_voter (.a(read_a), .b(read_b), .c(read_c), .q(read_v));

  // LEVEL AND ERRORS
  logic       error;
  logic       quiet;
  logic [4:0] count;
  logic [4:0] written;
  logic [4:0] count_next;
  logic       error_next;
  logic       empty;

  assign error   = read_v[5];
  assign count   = read_v[4:0];
  assign quiet   = pointer[5];
  assign written = gray_to_bin(pointer[4:0]);

  // Empty is tested in Gray code, which keeps the conversion out of the
  // read pointer step. Only the level and its limit wait for the XOR chain.
  assign empty = pointer[4:0] == bin_to_gray(count);

  assign rd_word  = memory[count[3:0]];
  assign rd_level = written - count;
  assign rd_error = error;

  always_comb begin
    count_next = count;
    error_next = error;
    if (restart) begin
      count_next = written;
      error_next = 1'b0;
    end else begin
      if (rd_en && !empty) count_next = count + 5'd1;
      if ((rd_en && empty) || rd_level >= FIFO_LIMIT || quiet) error_next = 1'b1;
    end
  end

  assign read_next = {error_next, count_next};

endmodule
