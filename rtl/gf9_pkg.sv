// ---------------------------------------------------------------------------
// gf9_pkg.sv  GF(2^9) arithmetic for the BCH decoder
// ---------------------------------------------------------------------------

package gf9_pkg;

  // ---------------------------------------------------------------------------
  // Field
  // ---------------------------------------------------------------------------

  localparam int M          = 9;
  localparam int ORDER      = 511;
  localparam int WORD_BITS  = 32;
  localparam int WORDS      = 16;

  typedef logic [M-1:0] element_t;

  // Multiply modulo x^9 + x^4 + 1
  function automatic element_t multiply(input element_t a, input element_t b);
    logic [2*M-2:0] product;
    product = '0;
    for (int i = 0; i < M; i++) begin
      if (b[i]) begin
        product = product ^ ((2*M-1)'(a) << i);
      end
    end
    for (int i = 2*M-2; i >= M; i--) begin
      if (product[i]) begin
        product = product ^ ((2*M-1)'(10'h211) << (i - M));
      end
    end
    return element_t'(product);
  endfunction

  // Square (linear)
  function automatic element_t square(input element_t a);
    return multiply(a, a);
  endfunction

  // Constant alpha^n for any integer n
  function automatic element_t alpha_power(input int n);
    element_t result;
    element_t base;
    int       exponent;
    exponent = n % ORDER;
    if (exponent < 0) begin
      exponent = exponent + ORDER;
    end
    result = 9'h001;
    base   = 9'h002;
    for (int i = 0; i < M; i++) begin
      if (((exponent >> i) & 1) != 0) begin
        result = multiply(result, base);
      end
      base = square(base);
    end
    return result;
  endfunction

endpackage
