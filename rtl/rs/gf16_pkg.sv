// GF(16) arithmetic for the lane Reed-Solomon code, p(x) = x^4 + x + 1.
package gf16_pkg;

  // Product of the polynomials, then x^4 = x + 1, x^5 = x^2 + x and
  // x^6 = x^3 + x^2. Written this way it maps to 12 LUT4 rather than 15.
  function automatic logic [3:0] gf_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++)
      if (a[i])
        product ^= 7'(b) << i;
    return {product[3] ^ product[6],
            product[2] ^ product[5] ^ product[6],
            product[1] ^ product[4] ^ product[5],
            product[0] ^ product[4]};
  endfunction

  function automatic logic [3:0] gf_exp(input int exponent);
    logic [3:0] value;
    value = 4'd1;
    for (int n = 0; n < exponent % 15; n++)
      value = gf_mul(value, 4'd2);
    return value;
  endfunction

  // TABLES
  // Constant tables give one LUT4 per output bit.

  // Inverse of zero is taken as zero.
  function automatic logic [3:0] gf_inv(input logic [3:0] a);
    case (a)
      4'h0: return 4'h0;
      4'h1: return 4'h1;
      4'h2: return 4'h9;
      4'h3: return 4'he;
      4'h4: return 4'hd;
      4'h5: return 4'hb;
      4'h6: return 4'h7;
      4'h7: return 4'h6;
      4'h8: return 4'hf;
      4'h9: return 4'h2;
      4'ha: return 4'hc;
      4'hb: return 4'h5;
      4'hc: return 4'ha;
      4'hd: return 4'h4;
      4'he: return 4'h3;
      default: return 4'h8;
    endcase
  endfunction

  // Root y of y^2 + y = c, bit 4 set when one exists. The other root is y + 1.
  // For c = 0 the root 1 is given, so that L1 y is L1 itself.
  function automatic logic [4:0] gf_half_root(input logic [3:0] c);
    case (c)
      4'h0: return 5'h11;
      4'h1: return 5'h16;
      4'h2: return 5'h1a;
      4'h3: return 5'h1c;
      4'h4: return 5'h18;
      4'h5: return 5'h1e;
      4'h6: return 5'h12;
      4'h7: return 5'h14;
      default: return 5'h00;
    endcase
  endfunction

endpackage
