// True-dual-port DEPTH x 72 memory built from DP16KD blocks.
module ebr_dual #(
  parameter int DEPTH = 2048,           // 2048 or 1024
  parameter bit B_CLEAR = 1'b0,         // port-B output zero after a cycle without b_en
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    a_clk,
  input  logic                    a_en,
  input  logic                    a_we,
  input  logic [ADDRESS_BITS-1:0] a_addr,
  input  logic [71:0]             a_wdata,
  output logic [71:0]             a_rdata,

  input  logic                    b_clk,
  input  logic                    b_en,
  input  logic                    b_we,
  input  logic [ADDRESS_BITS-1:0] b_addr,
  input  logic [71:0]             b_wdata,
  output logic [71:0]             b_rdata
);

  // The synchronous output reset is not gated by the clock enable, so with
  // B_CLEAR set the output of a cycle without a read is zero rather than the
  // last word read.
  logic b_clear;

  assign b_clear = B_CLEAR & ~b_en;

  // BLOCKS
  // 2048 words take eight blocks in 2048 x 9 mode, each holding one 9-bit
  // slice of every word, so that no row select or read mux is needed. The
  // x9 address sits on AD13 to AD3 and AD2 to AD0 are tied low.
  if (DEPTH == 2048) begin : x9
    for (genvar column = 0; column < 8; column++) begin : columns
      logic [8:0] in_a, in_b, out_a, out_b;

      assign in_a = a_wdata[9*column +: 9];
      assign in_b = b_wdata[9*column +: 9];
      assign a_rdata[9*column +: 9] = out_a;
      assign b_rdata[9*column +: 9] = out_b;

      /* verilator lint_off PINCONNECTEMPTY */
      DP16KD #(
        .DATA_WIDTH_A(9),
        .DATA_WIDTH_B(9),
        .REGMODE_A("NOREG"),
        .REGMODE_B("NOREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) block (
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
        .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(in_a[8]), .DIA7(in_a[7]), .DIA6(in_a[6]),
        .DIA5(in_a[5]), .DIA4(in_a[4]), .DIA3(in_a[3]), .DIA2(in_a[2]), .DIA1(in_a[1]),
        .DIA0(in_a[0]),
        .ADA13(a_addr[10]), .ADA12(a_addr[9]), .ADA11(a_addr[8]), .ADA10(a_addr[7]),
        .ADA9(a_addr[6]), .ADA8(a_addr[5]), .ADA7(a_addr[4]), .ADA6(a_addr[3]), .ADA5(a_addr[2]),
        .ADA4(a_addr[1]), .ADA3(a_addr[0]), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
        .CEA(a_en), .OCEA(1'b1), .CLKA(a_clk), .WEA(a_we), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0),
        .CSA0(1'b0),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]),
        .DOA3(out_a[3]), .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(in_b[8]), .DIB7(in_b[7]), .DIB6(in_b[6]),
        .DIB5(in_b[5]), .DIB4(in_b[4]), .DIB3(in_b[3]), .DIB2(in_b[2]), .DIB1(in_b[1]),
        .DIB0(in_b[0]),
        .ADB13(b_addr[10]), .ADB12(b_addr[9]), .ADB11(b_addr[8]), .ADB10(b_addr[7]),
        .ADB9(b_addr[6]), .ADB8(b_addr[5]), .ADB7(b_addr[4]), .ADB6(b_addr[3]), .ADB5(b_addr[2]),
        .ADB4(b_addr[1]), .ADB3(b_addr[0]), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .CEB(b_en), .OCEB(1'b1), .CLKB(b_clk), .WEB(b_we), .RSTB(b_clear), .CSB2(1'b0), .CSB1(1'b0),
        .CSB0(1'b0),
        .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
        .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]),
        .DOB3(out_b[3]), .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end

  end else begin : x18
    // 1024 words take four blocks in 1024 x 18 mode, with the byte enables on
    // AD1 and AD0 tied high.
    for (genvar column = 0; column < 4; column++) begin : columns
      logic [17:0] in_a, in_b, out_a, out_b;

      assign in_a = a_wdata[18*column +: 18];
      assign in_b = b_wdata[18*column +: 18];
      assign a_rdata[18*column +: 18] = out_a;
      assign b_rdata[18*column +: 18] = out_b;

      DP16KD #(
        .DATA_WIDTH_A(18),
        .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"),
        .REGMODE_B("NOREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) block (
        .DIA17(in_a[17]), .DIA16(in_a[16]), .DIA15(in_a[15]), .DIA14(in_a[14]), .DIA13(in_a[13]),
        .DIA12(in_a[12]), .DIA11(in_a[11]), .DIA10(in_a[10]), .DIA9(in_a[9]), .DIA8(in_a[8]),
        .DIA7(in_a[7]), .DIA6(in_a[6]), .DIA5(in_a[5]), .DIA4(in_a[4]), .DIA3(in_a[3]),
        .DIA2(in_a[2]), .DIA1(in_a[1]), .DIA0(in_a[0]),
        .ADA13(a_addr[9]), .ADA12(a_addr[8]), .ADA11(a_addr[7]), .ADA10(a_addr[6]),
        .ADA9(a_addr[5]), .ADA8(a_addr[4]), .ADA7(a_addr[3]), .ADA6(a_addr[2]), .ADA5(a_addr[1]),
        .ADA4(a_addr[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
        .CEA(a_en), .OCEA(1'b1), .CLKA(a_clk), .WEA(a_we), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0),
        .CSA0(1'b0),
        .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]),
        .DOA13(out_a[13]), .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]),
        .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]),
        .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
        .DIB17(in_b[17]), .DIB16(in_b[16]), .DIB15(in_b[15]), .DIB14(in_b[14]), .DIB13(in_b[13]),
        .DIB12(in_b[12]), .DIB11(in_b[11]), .DIB10(in_b[10]), .DIB9(in_b[9]), .DIB8(in_b[8]),
        .DIB7(in_b[7]), .DIB6(in_b[6]), .DIB5(in_b[5]), .DIB4(in_b[4]), .DIB3(in_b[3]),
        .DIB2(in_b[2]), .DIB1(in_b[1]), .DIB0(in_b[0]),
        .ADB13(b_addr[9]), .ADB12(b_addr[8]), .ADB11(b_addr[7]), .ADB10(b_addr[6]),
        .ADB9(b_addr[5]), .ADB8(b_addr[4]), .ADB7(b_addr[3]), .ADB6(b_addr[2]), .ADB5(b_addr[1]),
        .ADB4(b_addr[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b1), .ADB0(1'b1),
        .CEB(b_en), .OCEB(1'b1), .CLKB(b_clk), .WEB(b_we), .RSTB(b_clear), .CSB2(1'b0), .CSB1(1'b0),
        .CSB0(1'b0),
        .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]),
        .DOB13(out_b[13]), .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]),
        .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]),
        .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
      );
    end
  end

endmodule
