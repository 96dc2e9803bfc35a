// Behavioural DP16KD for simulation, and a read of an address that the other port writes in the same cycle returns random bit flips.
// Models the 1024 x 18 and 2048 x 9 true-dual-port modes, both ports of one width
// (DATA_WIDTH_A = DATA_WIDTH_B = 18 or 9), with the output register off and
// WRITEMODE NORMAL. x18: address on AD13:AD4, byte enables on AD1:AD0, AD3:AD2 unused.
// x9: address on AD13:AD3, data on DI8:DI0 and DO8:DO0, AD2:AD0 unused (tie low),
// DI17:DI9 ignored and DO17:DO9 read as zero.
// Also the 512 x 36 mode (both widths 36): port A writes {DIB, DIA} at AD13:AD5 with
// byte enables on ADA3:ADA0, port B reads {DOB, DOA} at ADB13:ADB5, WEB low.
// The array memory has the shape of the port, 1024 words of 18 bits or 2048 of 9.
// "Same cycle" means the two clock edges are less than one period of the reading
// port apart, whichever comes first.
// RSTA and RSTB clear their port's output at the clock edge whatever CE is
// (RESETMODE SYNC), and a port in reset neither reads nor writes.
// REGMODE OUTREG on a port registers the word read at one edge at the next edge,
// while OCE is high, so it reaches DO a cycle later. RST clears that register too.
// Does not model: other or mixed widths, chip selects, asynchronous output resets,
// OCE without the output register, initial contents, GSR, or any timing.
`timescale 1fs/1fs
/* verilator lint_off MULTIDRIVEN */
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
  input  ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
  input  ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  reg [(DATA_WIDTH_A == 9 ? 8 : 17):0] memory [0:(DATA_WIDTH_A == 9 ? 2047 : 1023)];
  reg [17:0] read_a;                    // read latch
  reg [17:0] read_b;
  reg [17:0] held_a;                    // output register
  reg [17:0] held_b;
  wire [17:0] out_a = REGMODE_A == "OUTREG" ? held_a : read_a;
  wire [17:0] out_b = REGMODE_B == "OUTREG" ? held_b : read_b;
  reg [35:0] wide [0:511];

  wire [17:0] in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [10:0] address_a = DATA_WIDTH_A == 9 ?
                          {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3} :
                          {1'b0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
  wire [10:0] address_b = DATA_WIDTH_B == 9 ?
                          {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3} :
                          {1'b0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};
  wire [1:0] enable_a = DATA_WIDTH_A == 9 ? 2'b01 : {ADA1, ADA0};
  wire [1:0] enable_b = DATA_WIDTH_B == 9 ? 2'b01 : {ADB1, ADB0};

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // Variables rather than localparams, so that synthesis can read this file
  // as a black box with only the primitive's parameters. The upper byte of an
  // x18 word takes a variable base because an x9 word has no bit above 8.
  integer width = DATA_WIDTH_A;
  integer upper = 9;

  // last access of each port, for the collision check
  realtime edge_a = 0.0, edge_b = 0.0;
  realtime period_a = 0.0, period_b = 0.0;
  realtime write_time_a = -1.0e30, write_time_b = -1.0e30;
  realtime read_time_a = -1.0e30, read_time_b = -1.0e30;
  reg [10:0] write_address_a = 11'd0, write_address_b = 11'd0;
  reg [10:0] read_address_a = 11'd0, read_address_b = 11'd0;
  integer collisions = 0;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B ||
        (DATA_WIDTH_A != 18 && DATA_WIDTH_A != 9 && DATA_WIDTH_A != 36) ||
        (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") ||
        (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")) begin
      $display("DP16KD %m: only the 1024 x 18, 2048 x 9 and 512 x 36 modes, NOREG or OUTREG, are modelled");
      $finish;
    end
  end

  // at least one flipped bit within the port width
  function [17:0] flips;
    input integer bits;
    reg [17:0] mask;
    begin
      mask = $random & ((18'd1 << bits) - 18'd1);
      if (mask == 18'd0)
        mask = 18'd1;
      flips = mask;
    end
  endfunction

  // PORT A
  always @(posedge CLKA) begin
    period_a = $realtime - edge_a;
    edge_a = $realtime;
    if (RSTA) begin
      read_a <= 18'd0;
    end else if (CEA && width != 36) begin
      if (WEA) begin
        if (enable_a[0]) memory[address_a][8:0] <= in_a[8:0];
        if (enable_a[1]) memory[address_a][upper +: 9] <= in_a[17:9];
        write_time_a = $realtime;
        write_address_a = address_a;
        if (read_address_b == address_a && $realtime - read_time_b < period_b && !RSTB) begin
          read_b <= read_b ^ flips(width);
          collisions = collisions + 1;
        end
      end else begin
        read_time_a = $realtime;
        read_address_a = address_a;
        if (write_address_b == address_a && $realtime - write_time_b < period_a) begin
          read_a <= memory[address_a] ^ flips(width);
          collisions = collisions + 1;
        end else begin
          read_a <= memory[address_a];
        end
      end
    end
  end

  // PORT B
  always @(posedge CLKB) begin
    period_b = $realtime - edge_b;
    edge_b = $realtime;
    if (RSTB) begin
      read_b <= 18'd0;
    end else if (CEB && width != 36) begin
      if (WEB) begin
        if (enable_b[0]) memory[address_b][8:0] <= in_b[8:0];
        if (enable_b[1]) memory[address_b][upper +: 9] <= in_b[17:9];
        write_time_b = $realtime;
        write_address_b = address_b;
        if (read_address_a == address_b && $realtime - read_time_a < period_a && !RSTA) begin
          read_a <= read_a ^ flips(width);
          collisions = collisions + 1;
        end
      end else begin
        read_time_b = $realtime;
        read_address_b = address_b;
        if (write_address_a == address_b && $realtime - write_time_a < period_b) begin
          read_b <= memory[address_b] ^ flips(width);
          collisions = collisions + 1;
        end else begin
          read_b <= memory[address_b];
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // They take the latch before the read of the same edge updates it.
  always @(posedge CLKA) begin
    if (RSTA)
      held_a <= 18'd0;
    else if (OCEA)
      held_a <= read_a;
  end

  always @(posedge CLKB) begin
    if (RSTB)
      held_b <= 18'd0;
    else if (OCEB)
      held_b <= read_b;
  end

  // 512 x 36, WRITE ON A AND READ ON B
  wire [8:0] wide_write = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
  wire [8:0] wide_read = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};
  wire [3:0] wide_enable = {ADA3, ADA2, ADA1, ADA0};
  wire [35:0] wide_in = {in_b, in_a};
  reg [35:0] wide_out;
  integer lane;

  always @(posedge CLKA) begin
    if (CEA && WEA && width == 36) begin
      for (lane = 0; lane < 4; lane = lane + 1)
        if (wide_enable[lane]) wide[wide_write][9*lane +: 9] <= wide_in[9*lane +: 9];
      write_time_a = $realtime;
      write_address_a = {2'b00, wide_write};
      if (read_address_b == {2'b00, wide_write} && $realtime - read_time_b < period_b) begin
        read_a <= read_a ^ flips(18);
        read_b <= read_b ^ flips(18);
        collisions = collisions + 1;
      end
    end
  end

  always @(posedge CLKB) begin
    if (CEB && width == 36) begin
      read_time_b = $realtime;
      read_address_b = {2'b00, wide_read};
      wide_out = wide[wide_read];
      if (write_address_a == {2'b00, wide_read} && $realtime - write_time_a < period_b)
        wide_out = wide_out ^ {flips(18), flips(18)};
      read_a <= wide_out[17:0];
      read_b <= wide_out[35:18];
    end
  end

endmodule
