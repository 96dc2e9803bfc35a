// GF(16) arithmetic for the lane Reed-Solomon code, p(x) = x^4 + x + 1.
package gf16_pkg;

  function automatic logic [3:0] gf_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = '0;
    shifted = a;
    for (int n = 0; n < 4; n++) begin
      if (b[n])
        product ^= shifted;
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'b0011 : 4'b0000);
    end
    return product;
  endfunction

  function automatic logic [3:0] gf_exp(input int exponent);
    logic [3:0] value;
    value = 4'd1;
    for (int n = 0; n < exponent % 15; n++)
      value = gf_mul(value, 4'd2);
    return value;
  endfunction

  // Inverse of zero is taken as zero.
  function automatic logic [3:0] gf_inv(input logic [3:0] a);
    logic [3:0] inverse;
    inverse = '0;
    for (int b = 1; b < 16; b++)
      if (gf_mul(a, 4'(b)) == 4'd1)
        inverse = 4'(b);
    return inverse;
  endfunction

  // Root y of y^2 + y = c, bit 4 set when one exists. The other root is y + 1.
  function automatic logic [4:0] gf_half_root(input logic [3:0] c);
    logic [4:0] root;
    root = '0;
    for (int y = 15; y >= 0; y--)
      if ((gf_mul(4'(y), 4'(y)) ^ 4'(y)) == c)
        root = {1'b1, 4'(y)};
    return root;
  endfunction

endpackage
