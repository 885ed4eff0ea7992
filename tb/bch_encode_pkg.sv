// ---------------------------------------------------------------------------
// bch_encode_pkg.sv  BCH(512,484) encoder and syndromes for the benches
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

package bch_encode_pkg;

  // ---------------------------------------------------------------------------
  // Code constants
  // ---------------------------------------------------------------------------

  localparam int FIELD_ORDER    = 511;
  localparam int MESSAGE_BITS   = 484;
  localparam int PARITY_BITS    = 27;
  localparam int PRIMITIVE      = 'h211;

  int        gf_exp [0:1021];
  int        gf_log [0:511];
  bit [27:0] generator;

  // ---------------------------------------------------------------------------
  // Field and generator
  // ---------------------------------------------------------------------------

  function automatic int gf_multiply(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void bch_init();
    int value;
    int poly [0:27];
    int degree;
    int root;
    int next [0:27];

    value = 1;
    for (int i = 0; i < FIELD_ORDER; i++) begin
      gf_exp[i]               = value;
      gf_exp[i + FIELD_ORDER] = value;
      gf_log[value]           = i;
      value                   = value << 1;
      if ((value & 'h200) != 0)
        value = value ^ PRIMITIVE;
    end
    gf_exp[1021] = gf_exp[511];

    // Product of (x + alpha^j) over the conjugates of alpha, alpha^3, alpha^5
    for (int i = 0; i <= 27; i++)
      poly[i] = 0;
    poly[0] = 1;
    degree  = 0;
    foreach (poly[i]) next[i] = 0;
    for (int first = 1; first <= 5; first += 2) begin
      root = first;
      do begin
        for (int i = 0; i <= 27; i++)
          next[i] = gf_multiply(poly[i], gf_exp[root]) ^ ((i > 0) ? poly[i - 1] : 0);
        poly   = next;
        degree = degree + 1;
        root   = (root * 2) % FIELD_ORDER;
      end while (root != first);
    end

    generator = '0;
    for (int i = 0; i <= 27; i++)
      generator[i] = (poly[i] == 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Encoder (message[i] is c[i])
  // ---------------------------------------------------------------------------

  function automatic bit [511:0] bch_encode(bit [483:0] message);
    bit [26:0]  remainder;
    bit         feedback;
    bit [511:0] codeword;

    remainder = '0;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      feedback  = message[i] ^ remainder[26];
      remainder = remainder << 1;
      if (feedback)
        remainder = remainder ^ generator[26:0];
    end

    codeword[483:0] = message;
    for (int j = 0; j < PARITY_BITS; j++)
      codeword[484 + j] = remainder[26 - j];
    codeword[511] = ^codeword[510:0];
    return codeword;
  endfunction

  // ---------------------------------------------------------------------------
  // Syndromes {S5, S3, S1} of c[0..510]
  // ---------------------------------------------------------------------------

  function automatic bit [26:0] bch_syndromes(bit [511:0] codeword);
    int s1;
    int s3;
    int s5;
    int power;

    s1 = 0;
    s3 = 0;
    s5 = 0;
    for (int i = 0; i < FIELD_ORDER; i++) begin
      if (codeword[i]) begin
        power = 510 - i;
        s1    = s1 ^ gf_exp[power % FIELD_ORDER];
        s3    = s3 ^ gf_exp[(3 * power) % FIELD_ORDER];
        s5    = s5 ^ gf_exp[(5 * power) % FIELD_ORDER];
      end
    end
    return {s5[8:0], s3[8:0], s1[8:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Five errors in c[0..510] with S1 = S3 = 0 and S5 non-zero
  // ---------------------------------------------------------------------------

  // Four random positions fix S1 and S3; a fifth position alpha^e = S1 also
  // needs alpha^(3e) = S3, which one draw in about 511 meets
  function automatic bit [511:0] bch_blind_pattern();
    bit [511:0] pattern;
    int         position [4];
    int         s1;
    int         s3;
    int         power;
    int         fifth;

    forever begin
      pattern = '0;
      s1      = 0;
      s3      = 0;
      for (int n = 0; n < 4; n++) begin
        do
          position[n] = $urandom_range(FIELD_ORDER - 1, 0);
        while (pattern[position[n]]);
        pattern[position[n]] = 1'b1;
        power = FIELD_ORDER - 1 - position[n];
        s1    = s1 ^ gf_exp[power];
        s3    = s3 ^ gf_exp[(3 * power) % FIELD_ORDER];
      end
      if (s1 == 0)
        continue;
      power = gf_log[s1];
      fifth = FIELD_ORDER - 1 - power;
      if (pattern[fifth] || gf_exp[(3 * power) % FIELD_ORDER] != s3)
        continue;
      pattern[fifth] = 1'b1;
      return pattern;
    end
  endfunction

endpackage
