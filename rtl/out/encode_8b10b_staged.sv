// 8b/10b encoder with the half that does not depend on running disparity registered.
module encode_8b10b_staged (
  input  logic       clk,
  input  logic       load,
  input  logic [7:0] data,      // HGFEDCBA, A in bit 0
  input  logic       k,
  input  logic       rd_in,     // 1 is positive running disparity
  output logic [9:0] code,      // abcdei fghj, a in bit 9, for the loaded character
  output logic       rd_out
);

  // PREPARED CHARACTER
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

  function automatic prepared_t prepare(input logic [7:0] value, input logic control);
    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] six_minus;
    logic [3:0] plain, negative, positive;
    logic       six_flips, four_flips;
    prepared_t  result;

    low = value[4:0];
    high = value[7:5];

    case (low)
      5'd0:  six_minus = 6'b100111;
      5'd1:  six_minus = 6'b011101;
      5'd2:  six_minus = 6'b101101;
      5'd3:  six_minus = 6'b110001;
      5'd4:  six_minus = 6'b110101;
      5'd5:  six_minus = 6'b101001;
      5'd6:  six_minus = 6'b011001;
      5'd7:  six_minus = 6'b111000;
      5'd8:  six_minus = 6'b111001;
      5'd9:  six_minus = 6'b100101;
      5'd10: six_minus = 6'b010101;
      5'd11: six_minus = 6'b110100;
      5'd12: six_minus = 6'b001101;
      5'd13: six_minus = 6'b101100;
      5'd14: six_minus = 6'b011100;
      5'd15: six_minus = 6'b010111;
      5'd16: six_minus = 6'b011011;
      5'd17: six_minus = 6'b100011;
      5'd18: six_minus = 6'b010011;
      5'd19: six_minus = 6'b110010;
      5'd20: six_minus = 6'b001011;
      5'd21: six_minus = 6'b101010;
      5'd22: six_minus = 6'b011010;
      5'd23: six_minus = 6'b111010;
      5'd24: six_minus = 6'b110011;
      5'd25: six_minus = 6'b100110;
      5'd26: six_minus = 6'b010110;
      5'd27: six_minus = 6'b110110;
      5'd28: six_minus = control ? 6'b001111 : 6'b001110;
      5'd29: six_minus = 6'b101110;
      5'd30: six_minus = 6'b011110;
      default: six_minus = 6'b101011;
    endcase
    six_flips = ($countones(six_minus) != 3);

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
    if (control && low == 5'd28 && (high == 3'd1 || high == 3'd2 || high == 3'd5 || high == 3'd6))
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

  always_ff @(posedge clk)
    if (load)
      character <= prepare(data, k);

  // DISPARITY STAGE
  logic rd_middle;

  assign rd_middle = rd_in ^ character.six_flips;
  assign code = {(rd_in && character.six_invert) ? ~character.six_minus : character.six_minus,
                 rd_middle ? character.four_positive : character.four_negative};
  assign rd_out = rd_in ^ character.flips;

endmodule
