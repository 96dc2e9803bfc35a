// Extended Hamming (72,64) encoder for buffer, FIFO and context words.
module secded72_encode (
  input  logic [63:0] data,
  output logic [71:0] word
);

  logic [71:0] spread;  // data bits at their Hamming positions
  logic [17:0] row;     // parity of positions 4r to 4r + 3
  logic [3:0]  column;  // parity of the positions with each value of bits 1:0
  logic [6:2]  check_high;
  logic [6:0]  check;
  logic        parity;

  // The check bits are built from shared row and column parities, which maps
  // to about 50 LUT4 rather than 83 for eight separate trees.
  always_comb begin
    int index;
    index = 0;
    spread = '0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        spread[position] = data[index];
        index++;
      end
    end

    column = '0;
    for (int r = 0; r < 18; r++) begin
      row[r] = ^spread[4 * r +: 4];
      column ^= spread[4 * r +: 4];
    end

    for (int bit_index = 2; bit_index < 7; bit_index++) begin
      check_high[bit_index] = 1'b0;
      for (int r = 0; r < 18; r++)
        if (r[bit_index - 2])
          check_high[bit_index] ^= row[r];
    end
  end

  assign check  = {check_high, column[2] ^ column[3], column[1] ^ column[3]};
  assign parity = ^row ^ ^check;
  assign word   = {parity, check, data};

endmodule
