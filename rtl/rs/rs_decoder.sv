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
  output logic [2:0]     out_corrected
);

  localparam logic [3:0] STEP_OUTPUT = 4'd13;

  // STEP SEQUENCING
  logic [3:0] state_a;
  logic [3:0] state_b;
  logic [3:0] state_c;
  logic [3:0] step;
  logic [3:0] step_next;

  rs_decoder_next control (.in_valid(in_valid), .step(step), .next(step_next));

  tmr_register #(.WIDTH(4)) copy_a (.clk(clk), .reset(reset), .next(step_next), .state_q(state_a));
  tmr_register #(.WIDTH(4)) copy_b (.clk(clk), .reset(reset), .next(step_next), .state_q(state_b));
  tmr_register #(.WIDTH(4)) copy_c (.clk(clk), .reset(reset), .next(step_next), .state_q(state_c));

  vote3 #(.WIDTH(4)) step_voter (.a(state_a), .b(state_b), .c(state_c), .q(step));

  // FRAME REGISTER
  // Symbol s of the frame is received[115-4s -: 4]. Corrections are applied in
  // place, so the register holds the corrected frame by the output step.
  logic [115:0]   received;
  logic           header_ok;
  logic [TAG-1:0] tag;

  function automatic logic [3:0] symbol(input logic [115:0] bits, input int index);
    return (index < 0) ? 4'd0 : bits[115 - 4 * index -: 4];
  endfunction

  // SYNDROMES
  // Horner over five positions per step, highest position first, for steps 1
  // to 3. Codeword 1 sees a zero for its missing position 14.
  logic [3:0] syndrome[2][1:4];
  logic [1:0] group;
  logic       horner;
  logic       first_group;
  logic [3:0] terms[2][5];

  assign horner = (step >= 4'd1) && (step <= 4'd3);
  assign first_group = (step == 4'd1);
  assign group = (step == 4'd2) ? 2'd1 : (step == 4'd3) ? 2'd2 : 2'd0;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      case (group)
        2'd1:    begin terms[0][t] = symbol(received, 10 + 2 * t); terms[1][t] = symbol(received, 9 + 2 * t); end
        2'd2:    begin terms[0][t] = symbol(received, 20 + 2 * t); terms[1][t] = symbol(received, 19 + 2 * t); end
        default: begin terms[0][t] = symbol(received, 2 * t);      terms[1][t] = symbol(received, 2 * t - 1); end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (horner)
      for (int w = 0; w < 2; w++)
        for (int j = 1; j <= 4; j++) begin
          logic [3:0] sum;
          sum = first_group ? 4'd0 : gf_mul(syndrome[w][j], gf_exp(5 * j));
          for (int t = 0; t < 5; t++)
            sum ^= gf_mul(terms[w][t], gf_exp((4 - t) * j));
          syndrome[w][j] <= sum;
        end
  end

  // KEY EQUATION, STAGE 1
  // Codeword 0 enters on steps 4 and 5, codeword 1 on steps 6 and 7, and each
  // stage below holds one codeword for two steps.
  logic       select;
  logic [3:0] s1, s2, s3, s4;
  logic [3:0] k1_s[1:4];
  logic [3:0] k1_d;     // S2^2 + S1 S3
  logic [3:0] k1_p1;    // S2 S3 + S1 S4
  logic [3:0] k1_p2;    // S2 S4 + S3^2
  logic       k1_codeword;

  assign select = step[1];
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

  // STAGE 2, LOCATOR
  logic       use_d;
  logic [3:0] divisor_inverse;
  logic [3:0] k2_s[1:4];
  logic [3:0] k2_l1;
  logic [3:0] k2_l2;
  logic       k2_use_d;
  logic       k2_zero;
  logic       k2_codeword;

  assign use_d = (k1_d != '0);
  assign divisor_inverse = gf_inv(use_d ? k1_d : k1_s[1]);

  always_ff @(posedge clk) begin
    for (int j = 1; j <= 4; j++)
      k2_s[j] <= k1_s[j];
    k2_l1 <= gf_mul(use_d ? k1_p1 : k1_s[2], divisor_inverse);
    k2_l2 <= use_d ? gf_mul(k1_p2, divisor_inverse) : 4'd0;
    k2_use_d <= use_d;
    k2_zero <= ({k1_s[1], k1_s[2], k1_s[3], k1_s[4]} == '0);
    k2_codeword <= k1_codeword;
  end

  // STAGE 3, NEWTON CHECK AND FORNEY TERMS
  // With D nonzero the locator solves the identities for j = 3 and 4 by
  // construction, and a degree-1 result there always fails j = 2, so only
  // L2 != 0 is tested. With D zero, j = 2 and 3 hold by construction and j = 4
  // is tested.
  logic [3:0] l1_inverse;
  logic       newton_ok;
  logic [3:0] k3_c;     // L2 / L1^2
  logic [3:0] k3_a;     // S1 / L1
  logic [3:0] k3_b;     // S2 / L1 + S1
  logic [3:0] k3_l1;
  logic       k3_double;
  logic       k3_ok;
  logic       k3_zero;
  logic       k3_codeword;

  assign l1_inverse = gf_inv(k2_l1);
  assign newton_ok = k2_use_d ? (k2_l2 != '0) : (k2_s[4] == gf_mul(k2_l1, k2_s[3]));

  always_ff @(posedge clk) begin
    k3_c <= gf_mul(k2_l2, gf_mul(l1_inverse, l1_inverse));
    k3_a <= gf_mul(k2_s[1], l1_inverse);
    k3_b <= gf_mul(k2_s[2], l1_inverse) ^ k2_s[1];
    k3_l1 <= k2_l1;
    k3_double <= (k2_l2 != '0);
    k3_ok <= newton_ok && (k2_l1 != '0);
    k3_zero <= k2_zero;
    k3_codeword <= k2_codeword;
  end

  // STAGE 4, ROOTS
  // X1 and X2 are the roots of z^2 + L1 z + L2, found as L1 y and L1 (y + 1)
  // with y^2 + y = L2 / L1^2.
  logic [4:0] half_root;
  logic [3:0] first_locator;
  logic [3:0] k4_x1;
  logic [3:0] k4_x2;
  logic [3:0] k4_a;
  logic [3:0] k4_b;
  logic       k4_double;
  logic       k4_ok;
  logic       k4_zero;
  logic       k4_codeword;

  assign half_root = gf_half_root(k3_c);
  assign first_locator = k3_double ? gf_mul(k3_l1, half_root[3:0]) : k3_l1;

  always_ff @(posedge clk) begin
    k4_x1 <= first_locator;
    k4_x2 <= first_locator ^ k3_l1;
    k4_a <= k3_a;
    k4_b <= k3_b;
    k4_double <= k3_double;
    k4_ok <= k3_ok && (!k3_double || half_root[4]);
    k4_zero <= k3_zero;
    k4_codeword <= k3_codeword;
  end

  // STAGE 5, ROOT AND VALUE
  // Every codeword passes this stage twice, on an even and then an odd step,
  // with the same flags. The even pass keeps X1 and its value for steps 9 and
  // 11, the odd pass X2 for steps 10 and 12. Locator X = alpha^14 is position
  // 14, outside the shortened codeword 1. The Forney values of a word that
  // passes the checks are never zero, so they are not tested.
  logic       second;
  logic [3:0] locator;
  logic [3:0] value;
  logic       roots_inside;
  logic       word_ok;
  logic [3:0] k5_locator;
  logic [3:0] k5_value;
  logic       k5_double;
  logic       k5_fix;
  logic       k5_fail;
  logic       k5_codeword;

  assign second = step[0];
  assign locator = second ? k4_x2 : k4_x1;
  assign value = k4_a ^ gf_mul(k4_b, gf_inv(locator));
  assign roots_inside = !k4_codeword || (k4_x1 != gf_exp(14) && (!k4_double || k4_x2 != gf_exp(14)));
  assign word_ok = k4_ok && roots_inside;

  always_ff @(posedge clk) begin
    k5_locator <= locator;
    k5_value <= value;
    k5_double <= k4_double;
    k5_fix <= !k4_zero && word_ok;
    k5_fail <= !k4_zero && !word_ok;
    k5_codeword <= k4_codeword;
  end

  // CORRECTION
  // Steps 9 and 10 apply the two roots of codeword 0, steps 11 and 12 those of
  // codeword 1. Parity symbols are not corrected.
  logic        applying;
  logic        apply_enable;
  logic [20:0] hit;

  assign applying = (step >= 4'd9) && (step <= 4'd12);
  assign apply_enable = applying && k5_fix && (step[0] || k5_double);

  // Even symbols belong to codeword 0, odd ones to codeword 1.
  for (genvar s = 0; s < 21; s++) begin : symbol_hit
    assign hit[s] = apply_enable && (k5_codeword == s[0]) && k5_locator == gf_exp(14 - (s + 1) / 2);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      received <= in_frame[115:0];
      header_ok <= (in_frame[119:116] == 4'b0101);
      tag <= in_tag;
    end else begin
      for (int s = 0; s < 21; s++)
        if (hit[s])
          received[115 - 4 * s -: 4] <= received[115 - 4 * s -: 4] ^ k5_value;
    end
  end

  // RESULT
  logic       uncorrectable;
  logic [2:0] corrected;

  always_ff @(posedge clk) begin
    if (step == 4'd9) begin
      uncorrectable <= k5_fail;
      corrected <= k5_fix ? (k5_double ? 3'd2 : 3'd1) : 3'd0;
    end else if (step == 4'd11) begin
      uncorrectable <= uncorrectable || k5_fail;
      corrected <= corrected + (k5_fix ? (k5_double ? 3'd2 : 3'd1) : 3'd0);
    end
  end

  assign out_valid = (step == STEP_OUTPUT);
  assign out_data = received[115:32];
  assign out_tag = tag;
  assign out_header_ok = header_ok;
  assign out_uncorrectable = uncorrectable;
  assign out_corrected = corrected;

endmodule
