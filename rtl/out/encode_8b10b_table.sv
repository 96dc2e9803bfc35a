// 8b/10b encoder with the 5B/6B group read from truth tables, one character per call.
// Kept whole, because flattened its truth tables become ROMs that absorb the
// register in front of them, which lengthens the path into that register.
(* keep_hierarchy *)
module encode_8b10b_table (
  input  logic [7:0] data,      // HGFEDCBA, A in bit 0
  input  logic       k,
  input  logic       rd_in,     // 1 is positive running disparity
  output logic [9:0] code,      // abcdei fghj, a in bit 9
  output logic       rd_out
);

  // DISPARITY-FREE HALF
  // Both 3B/4B forms are kept because the choice between them depends on the
  // disparity after the 5B/6B group. The tables follow encode_8b10b.
  typedef struct packed {
    logic [5:0] six_minus;      // 5B/6B group at negative disparity
    logic       six_invert;     // complemented at positive disparity
    logic       six_flips;      // unbalanced 5B/6B group
    logic [3:0] four_negative;  // 3B/4B group after a negative middle disparity
    logic [3:0] four_positive;  // 3B/4B group after a positive middle disparity
    logic       flips;          // the character changes the running disparity
  } prepared_t;

  // 5B/6B groups at negative disparity for D.0 to D.31, one 32-bit truth
  // table per code bit (a in bit 5), and the unbalanced ones. Written as
  // tables, each bit maps to three LUTs, where the case statement took
  // twice that. K.28 differs from D.28 in bit i only.
  localparam logic [191:0] SIX_MINUS = {32'hABAA2BBD, 32'h4DCDCDDA, 32'hF0F171E6,
                                         32'h7E00FE17, 32'hFFFF8001, 32'h8117977F};
  localparam logic [31:0]  SIX_FLIPS = 32'hE9818117;

  function automatic prepared_t prepare(input logic [7:0] value, input logic control);
    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] six_minus;
    logic [3:0] plain, negative, positive;
    logic       k28, six_flips, four_flips;
    prepared_t  result;

    low = value[4:0];
    high = value[7:5];
    k28 = control && low == 5'd28;

    for (int bit_index = 0; bit_index < 6; bit_index++)
      six_minus[bit_index] = SIX_MINUS[32*bit_index + int'(low)];
    six_minus[0] = six_minus[0] | k28;
    six_flips = SIX_FLIPS[low] | k28;

    case (high)
      3'd0: plain = 4'b1011;
      3'd1: plain = 4'b1001;
      3'd2: plain = 4'b0101;
      3'd3: plain = 4'b1100;
      3'd4: plain = 4'b1101;
      3'd5: plain = 4'b1010;
      3'd6: plain = 4'b0110;
      default: plain = 4'b1110;
    endcase

    // D.x.A7 and K.x.7 take the alternate form of D.x.P7.
    negative = plain;
    positive = plain;
    if (high == 3'd7) begin
      if (control || low == 5'd17 || low == 5'd18 || low == 5'd20)
        negative = 4'b0111;
      if (control || low == 5'd11 || low == 5'd13 || low == 5'd14)
        positive = 4'b0111;
    end
    four_flips = ($countones(plain) != 2);

    // K28.1, .2, .5 and .6 complement the data form at negative disparity.
    if (k28 && (high == 3'd1 || high == 3'd2 || high == 3'd5 || high == 3'd6))
      negative = ~negative;
    if (four_flips || high == 3'd3)
      positive = ~positive;

    result.six_minus = six_minus;
    result.six_invert = six_flips || low == 5'd7;
    result.six_flips = six_flips;
    result.four_negative = negative;
    result.four_positive = positive;
    result.flips = six_flips ^ four_flips;
    return result;
  endfunction

  prepared_t character;

  assign character = prepare(data, k);

  // DISPARITY
  logic rd_middle;

  assign rd_middle = rd_in ^ character.six_flips;
  assign code = {(rd_in && character.six_invert) ? ~character.six_minus : character.six_minus,
                 rd_middle ? character.four_positive : character.four_negative};
  assign rd_out = rd_in ^ character.flips;

endmodule
