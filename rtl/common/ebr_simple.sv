// Simple dual-port memory of COLUMNS x 18 bits, written on port A and read on port B of DP16KD in 1024 x 18 mode.
module ebr_simple #(
  parameter int COLUMNS = 1,
  parameter int ADDRESS_BITS = 4,       // at most 10
  parameter bit CLEAR = 1'b0,           // output zero after a cycle without read_enable
  parameter bit OUTPUT_REGISTER = 1'b0, // read data a cycle later, from the block's output register
  localparam int WIDTH = 18 * COLUMNS
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data      // one cycle after the address, two with OUTPUT_REGISTER
);

  // Without CLEAR the output holds the last word read. The synchronous
  // output reset is not gated by the clock enable, so with CLEAR the output
  // of a cycle without a read is zero. With the output register the reset
  // clears that register too, so the word read in the cycle before is lost.
  logic       read_clear;
  logic [9:0] write_word, read_word;

  assign read_clear = CLEAR & ~read_enable;

  assign write_word = 10'(write_address);
  assign read_word = 10'(read_address);

  // BLOCKS
  // The word address sits on AD13 to AD4 and the byte enables on AD1 and AD0
  // are tied high. The 512 x 36 mode is not used, because its read halves
  // come out on DOB and DOA in the opposite order to DIA and DIB in the
  // nextpnr lowering of PDPW16KD, which the simulation model does not follow.
  for (genvar column = 0; column < COLUMNS; column++) begin : columns
    logic [17:0] in, out;

    assign in = write_data[18*column +: 18];
    assign read_data[18*column +: 18] = out;

    /* verilator lint_off PINCONNECTEMPTY */
    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"),
      .REGMODE_B(OUTPUT_REGISTER ? "OUTREG" : "NOREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) block (
      .DIA17(in[17]), .DIA16(in[16]), .DIA15(in[15]), .DIA14(in[14]), .DIA13(in[13]),
      .DIA12(in[12]), .DIA11(in[11]), .DIA10(in[10]), .DIA9(in[9]), .DIA8(in[8]),
      .DIA7(in[7]), .DIA6(in[6]), .DIA5(in[5]), .DIA4(in[4]), .DIA3(in[3]),
      .DIA2(in[2]), .DIA1(in[1]), .DIA0(in[0]),
      .ADA13(write_word[9]), .ADA12(write_word[8]), .ADA11(write_word[7]), .ADA10(write_word[6]),
      .ADA9(write_word[5]), .ADA8(write_word[4]), .ADA7(write_word[3]), .ADA6(write_word[2]),
      .ADA5(write_word[1]), .ADA4(write_word[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1),
      .ADA0(1'b1),
      .CEA(write_enable), .OCEA(1'b1), .CLKA(write_clk), .WEA(1'b1), .RSTA(1'b0), .CSA2(1'b0),
      .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .ADB13(read_word[9]), .ADB12(read_word[8]), .ADB11(read_word[7]), .ADB10(read_word[6]),
      .ADB9(read_word[5]), .ADB8(read_word[4]), .ADB7(read_word[3]), .ADB6(read_word[2]),
      .ADB5(read_word[1]), .ADB4(read_word[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b1),
      .ADB0(1'b1),
      .CEB(read_enable), .OCEB(1'b1), .CLKB(read_clk), .WEB(1'b0), .RSTB(read_clear),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(out[17]), .DOB16(out[16]), .DOB15(out[15]), .DOB14(out[14]), .DOB13(out[13]),
      .DOB12(out[12]), .DOB11(out[11]), .DOB10(out[10]), .DOB9(out[9]), .DOB8(out[8]),
      .DOB7(out[7]), .DOB6(out[6]), .DOB5(out[5]), .DOB4(out[4]), .DOB3(out[3]),
      .DOB2(out[2]), .DOB1(out[1]), .DOB0(out[0])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
