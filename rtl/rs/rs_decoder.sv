// Lane frame Reed-Solomon decoder, two interleaved t = 2 codewords per frame.
module rs_decoder
  import gf16_pkg::*;
#(
  parameter int TAG = 1
) (
  input  logic           clk,
  input  logic           reset,

  input  logic           in_valid,
  input  logic [119:0]   in_frame,
  input  logic [TAG-1:0] in_tag,

  output logic           out_valid,
  output logic [83:0]    out_data,
  output logic [TAG-1:0] out_tag,
  output logic           out_header_ok,
  output logic           out_uncorrectable,
  output logic [2:0]     out_corrected,
  output logic           out_codeword_failed,   // steps 9 and 11, one pulse per flagged codeword
  output logic           out_fix,               // steps 9 to 12, a root of a corrected codeword
  output logic [5:0]     out_fix_word,          // word of the frame holding its symbol, one-hot
  output logic [4:0]     out_fix_symbol,        // symbol in that word, one-hot, zero for no symbol
  output logic [3:0]     out_fix_value
);

  // STEP SEQUENCING
  logic [3:0] state_a;
  logic [3:0] state_b;
  logic [3:0] state_c;
  logic [3:0] step;
  logic [3:0] step_next;
  logic [5:1] group;
  logic       select;
  logic       applying;
  logic       first_store;
  logic       second_store;
  logic       last;

  // Both instances are kept whole so that synthesis cannot spread the voter
  // and the decodes into the data path, which once cost 58 LUT4.
  (* keep_hierarchy *)
  rs_decoder_next control (.in_valid(in_valid), .step(step), .next(step_next), .group(group),
                           .select(select), .applying(applying), .first_store(first_store),
                           .second_store(second_store), .last(last));

  tmr_register #(.WIDTH(4)) copy_a (.clk(clk), .reset(reset), .next(step_next), .state_q(state_a));
  tmr_register #(.WIDTH(4)) copy_b (.clk(clk), .reset(reset), .next(step_next), .state_q(state_b));
  tmr_register #(.WIDTH(4)) copy_c (.clk(clk), .reset(reset), .next(step_next), .state_q(state_c));

  (* keep_hierarchy *)
  vote3 #(.WIDTH(4)) step_voter (.a(state_a), .b(state_b), .c(state_c), .q(step));

  // FRAME REGISTER
  // Symbol s of the frame is received[115-4s -: 4]. Corrections are applied in
  // place, so the register holds the corrected frame by the output step.
  logic [115:0]   received;
  logic [115:0]   arriving;
  logic           header_ok;
  logic [TAG-1:0] tag;

  function automatic logic [3:0] symbol(input logic [115:0] bits, input int index);
    return (index < 0) ? 4'd0 : bits[115 - 4 * index -: 4];
  endfunction

  assign arriving = in_frame[115:0];

  // SYNDROMES
  // Horner, highest position first, three positions per step. Codeword 0
  // starts on the frame itself in the load cycle and ends in step 4, codeword
  // 1 starts with a zero for its missing position 14 and runs in steps 1 to 5.
  // Narrow steps keep the sums small, and the wider selection costs less than
  // that saves.
  logic [3:0] syndrome[2][1:4];
  logic [3:0] terms_0[3];
  logic [3:0] terms_1[3];

  // Codeword 0 has position 14 - m at symbol 2m, codeword 1 position 14 - m at
  // symbol 2m - 1.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      terms_0[t] = '0;
      terms_1[t] = '0;
      for (int g = 1; g <= 4; g++)
        terms_0[t] |= {4{group[g]}} & symbol(received, 2 * (3 * g + t));
      for (int g = 1; g <= 5; g++)
        terms_1[t] |= {4{group[g]}} & symbol(received, 2 * (3 * g + t) - 7);

      // The frame port wins in the load cycle, also on a restart in steps 1
      // to 4, so that the new frame never mixes with the old one.
      if (in_valid)
        terms_0[t] = symbol(arriving, 2 * t);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid || group[4:1] != '0)
      for (int j = 1; j <= 4; j++) begin
        logic [3:0] sum;
        sum = in_valid ? 4'd0 : gf_mul(syndrome[0][j], gf_exp(3 * j));
        for (int t = 0; t < 3; t++)
          sum ^= gf_mul(terms_0[t], gf_exp((2 - t) * j));
        syndrome[0][j] <= sum;
      end

    // Cleared with the frame load, so the first step needs no special case.
    if (in_valid) begin
      for (int j = 1; j <= 4; j++)
        syndrome[1][j] <= '0;
    end else if (group != '0) begin
      for (int j = 1; j <= 4; j++) begin
        logic [3:0] sum;
        sum = gf_mul(syndrome[1][j], gf_exp(3 * j));
        for (int t = 0; t < 3; t++)
          sum ^= gf_mul(terms_1[t], gf_exp((2 - t) * j));
        syndrome[1][j] <= sum;
      end
    end
  end

  // KEY EQUATION, STAGE 1
  // Codeword 0 enters on steps 5 and 6, codeword 1 on steps 7 and 8, and each
  // stage below holds one codeword for two steps.
  logic [3:0] s1, s2, s3, s4;
  logic [3:0] k1_s[1:4];
  logic [3:0] k1_d;     // S2^2 + S1 S3
  logic [3:0] k1_p1;    // S2 S3 + S1 S4
  logic [3:0] k1_p2;    // S2 S4 + S3^2
  logic       k1_codeword;

  assign s1 = syndrome[select][1];
  assign s2 = syndrome[select][2];
  assign s3 = syndrome[select][3];
  assign s4 = syndrome[select][4];

  always_ff @(posedge clk) begin
    k1_s[1] <= s1;
    k1_s[2] <= s2;
    k1_s[3] <= s3;
    k1_s[4] <= s4;
    k1_d <= gf_mul(s2, s2) ^ gf_mul(s1, s3);
    k1_p1 <= gf_mul(s2, s3) ^ gf_mul(s1, s4);
    k1_p2 <= gf_mul(s2, s4) ^ gf_mul(s3, s3);
    k1_codeword <= select;
  end

  // STAGE 2, LOCATOR AND QUADRATIC
  // L1 = P1/D and L2 = P2/D when D != 0, else L1 = S2/S1 and L2 = 0. Stage 3
  // needs c = L2/L1^2, formed here as P2 D/P1^2 so that it does not wait for
  // L1. It is zero when D is. With D nonzero the locator solves the identities
  // for j = 3 and 4 by construction, and a degree-1 result there always fails
  // j = 2, so only L2 != 0 (P2 != 0) is tested. With D zero, j = 2 and 3 hold
  // by construction, and j = 4 (S4 = L1 S3) holds exactly when P1 is zero.
  logic       use_d;
  logic [3:0] divisor_inverse;
  logic [3:0] p1_inverse;
  logic [3:0] k2_s[1:2];
  logic [3:0] k2_l1;
  logic [3:0] k2_c;
  logic       k2_double;
  logic       k2_newton;
  logic       k2_zero;
  logic       k2_codeword;

  assign use_d = (k1_d != '0);
  assign divisor_inverse = gf_inv(use_d ? k1_d : k1_s[1]);
  assign p1_inverse = gf_inv(k1_p1);

  always_ff @(posedge clk) begin
    k2_s[1] <= k1_s[1];
    k2_s[2] <= k1_s[2];
    k2_l1 <= gf_mul(use_d ? k1_p1 : k1_s[2], divisor_inverse);
    k2_c <= gf_mul(gf_mul(k1_p2, k1_d), gf_mul(p1_inverse, p1_inverse));
    k2_double <= use_d && (k1_p2 != '0);
    k2_newton <= use_d ? (k1_p2 != '0) : (k1_p1 == '0);
    k2_zero <= ({k1_s[1], k1_s[2], k1_s[3], k1_s[4]} == '0);
    k2_codeword <= k1_codeword;
  end

  // STAGE 3, ROOTS AND FORNEY TERMS
  // X1 and X2 are the roots of z^2 + L1 z + L2, found as L1 y and L1 (y + 1)
  // with y^2 + y = c. A single error has c = 0 and y = 1, so X1 = L1 and
  // X2 = 0, which passes the checks and hits no symbol. Locator X = alpha^14
  // is position 14, outside the shortened codeword 1.
  logic [4:0] half_root;
  logic [3:0] first_locator;
  logic [3:0] l1_inverse;
  logic [3:0] k3_x1;
  logic [3:0] k3_l1;
  logic [3:0] k3_a;     // S1 / L1
  logic [3:0] k3_b;     // S2 / L1 + S1
  logic       k3_double;
  logic       k3_ok;
  logic       k3_zero;
  logic       k3_codeword;

  assign half_root = gf_half_root(k2_c);
  assign first_locator = gf_mul(k2_l1, half_root[3:0]);
  assign l1_inverse = gf_inv(k2_l1);

  always_ff @(posedge clk) begin
    k3_x1 <= first_locator;
    k3_l1 <= k2_l1;
    k3_a <= gf_mul(k2_s[1], l1_inverse);
    k3_b <= gf_mul(k2_s[2], l1_inverse) ^ k2_s[1];
    k3_double <= k2_double;
    k3_ok <= k2_newton && (k2_l1 != '0) && half_root[4];
    k3_zero <= k2_zero;
    k3_codeword <= k2_codeword;
  end

  // STAGE 4, ROOT AND VALUE
  // Every codeword passes this stage twice, on an even and then an odd step,
  // with the same flags. The even pass keeps X1 and its value for steps 9 and
  // 11, the odd pass X2 for steps 10 and 12. The Forney values of a word that
  // passes the checks are never zero, so they are not tested. The root is kept
  // as the place of its symbol among the six 20-bit words of the frame, which
  // both the correction and the aligner's edge votes use.
  logic        second;
  logic [3:0]  locator;
  logic [3:0]  value;
  logic        roots_inside;
  logic        word_ok;
  logic [10:0] place;
  logic [5:0]  k4_word;
  logic [4:0]  k4_symbol;
  logic [3:0]  k4_value;
  logic        k4_double;
  logic        k4_fix;
  logic        k4_fail;

  // Word and symbol of each codeword and locator, one-hot, zero where no
  // symbol lies. Symbol s is the (s + 1) % 5-th of word (s + 1) / 5, after the
  // header in word 0.
  function automatic logic [32*11-1:0] symbol_places();
    logic [32*11-1:0] places;
    int               start;
    places = '0;
    for (int codeword = 0; codeword < 2; codeword++) begin
      for (int position = 0; position < 15; position++) begin
        start = 29 - 2 * position - codeword;    // symbol plus one
        if (start >= 1)
          places[(16 * codeword + int'(gf_exp(position))) * 11 +: 11] = {6'(1 << (start / 5)), 5'(1 << (start % 5))};
      end
    end
    return places;
  endfunction

  localparam logic [32*11-1:0] PLACES = symbol_places();

  assign second = step[0];
  assign locator = second ? k3_x1 ^ k3_l1 : k3_x1;
  assign value = k3_a ^ gf_mul(k3_b, gf_inv(locator));
  assign roots_inside = !k3_codeword || (k3_x1 != gf_exp(14) && (k3_x1 ^ k3_l1) != gf_exp(14));
  assign word_ok = k3_ok && roots_inside;
  assign place = PLACES[{k3_codeword, locator} * 11 +: 11];

  always_ff @(posedge clk) begin
    k4_word <= place[10:5];
    k4_symbol <= place[4:0];
    k4_value <= value;
    k4_double <= k3_double;
    k4_fix <= !k3_zero && word_ok;
    k4_fail <= !k3_zero && !word_ok;
  end

  // CORRECTION
  // Steps 9 and 10 apply the two roots of codeword 0, steps 11 and 12 those of
  // codeword 1. Parity symbols are not corrected.
  logic        apply_enable;
  logic [20:0] hit;

  assign apply_enable = applying && k4_fix;

  for (genvar s = 0; s < 21; s++) begin : symbol_hit
    assign hit[s] = apply_enable && k4_word[(s + 1) / 5] && k4_symbol[(s + 1) % 5];
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      received <= arriving;
      header_ok <= (in_frame[119:116] == 4'b0101);
      tag <= in_tag;
    end else begin
      for (int s = 0; s < 21; s++)
        if (hit[s])
          received[115 - 4 * s -: 4] <= received[115 - 4 * s -: 4] ^ k4_value;
    end
  end

  // RESULT
  // The flags of codeword 0 are kept at step 9 and combined with those of
  // codeword 1 at step 11.
  logic       first_fix;
  logic       first_double;
  logic       first_fail;
  logic       uncorrectable;
  logic [2:0] corrected;

  always_ff @(posedge clk) begin
    if (first_store) begin
      first_fix <= k4_fix;
      first_double <= k4_double;
      first_fail <= k4_fail;
    end
    if (second_store) begin
      uncorrectable <= first_fail || k4_fail;
      corrected <= (first_fix ? (first_double ? 3'd2 : 3'd1) : 3'd0)
                 + (k4_fix ? (k4_double ? 3'd2 : 3'd1) : 3'd0);
    end
  end

  assign out_valid = last;
  assign out_data = received[115:32];
  assign out_tag = tag;
  assign out_header_ok = header_ok;
  assign out_uncorrectable = uncorrectable;
  assign out_corrected = corrected;
  assign out_codeword_failed = (first_store || second_store) && k4_fail;

  // The roots as applied, parity symbols included, for the aligner's edge
  // votes.
  assign out_fix = apply_enable;
  assign out_fix_word = k4_word;
  assign out_fix_symbol = k4_symbol;
  assign out_fix_value = k4_value;

endmodule
