// ---------------------------------------------------------------------------
// codec_encode_pkg.sv  BCH(512,484) encoder for the top testbench
// ---------------------------------------------------------------------------

package codec_encode_pkg;

  // Generator m1(x) m3(x) m5(x) over GF(2^9) with p(x) = x^9 + x^4 + 1
  localparam logic [27:0] GENERATOR = 28'hD612B79;

  // Bit i of the result is c[i]; c[0] is the highest power and is sent first.
  function automatic logic [511:0] bch_encode(input logic [483:0] payload);
    logic [26:0]  remainder;
    logic [511:0] codeword;
    logic         feedback;

    remainder = '0;
    codeword  = '0;
    for (int i = 0; i < 484; i++) begin
      feedback    = payload[i] ^ remainder[26];
      remainder   = {remainder[25:0], 1'b0} ^ (feedback ? GENERATOR[26:0] : 27'd0);
      codeword[i] = payload[i];
    end

    for (int j = 0; j < 27; j++)
      codeword[484 + j] = remainder[26 - j];
    codeword[511] = ^codeword[510:0];
    return codeword;
  endfunction

  // Remainder of c[0..510] divided by g(x); zero for a codeword
  function automatic logic [26:0] bch_remainder(input logic [511:0] codeword);
    logic [26:0] remainder;
    logic        feedback;

    remainder = '0;
    for (int i = 0; i < 511; i++) begin
      feedback  = remainder[26];
      remainder = {remainder[25:0], codeword[i]} ^ (feedback ? GENERATOR[26:0] : 27'd0);
    end
    return remainder;
  endfunction

endpackage
