// ---------------------------------------------------------------------------
// bch_keyeq.sv  Error locator for up to three errors
// ---------------------------------------------------------------------------

module bch_keyeq
  import gf9_pkg::*;
(
  input  logic           clk,
  input  logic           reset,

  input  logic           syndrome_valid,
  input  element_t       syndrome_1,
  input  element_t       syndrome_3,
  input  element_t       syndrome_5,
  input  logic           syndrome_parity,
  input  logic           syndrome_bad,
  input  logic [1:0]     syndrome_slot,

  output logic           locator_valid,
  output element_t       locator_0,
  output element_t       locator_1,
  output element_t       locator_2,
  output element_t       locator_3,
  output logic [1:0]     locator_degree,
  output logic           locator_fail,
  output logic           locator_parity,
  output logic [1:0]     locator_slot
);

  // ---------------------------------------------------------------------------
  // Stage 1: Peterson determinants
  // ---------------------------------------------------------------------------

  // The locator is kept scaled by D = S1^3 + S3, so no inversion is needed:
  // D*L(x) = D + D*S1 x + N x^2 + (D^2 + S1*N) x^3 with N = S1^2*S3 + S5.
  element_t s1_squared;
  element_t s1_fourth;

  assign s1_squared = square(syndrome_1);
  assign s1_fourth  = square(s1_squared);

  logic     stage_valid;
  element_t stage_s1;
  element_t stage_determinant;
  element_t stage_numerator;
  element_t stage_fifth_difference;
  logic     stage_parity;
  logic     stage_bad;
  logic [1:0] stage_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= syndrome_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      stage_s1               <= syndrome_1;
      stage_determinant      <= multiply(s1_squared, syndrome_1) ^ syndrome_3;
      stage_numerator        <= multiply(s1_squared, syndrome_3) ^ syndrome_5;
      stage_fifth_difference <= multiply(s1_fourth, syndrome_1) ^ syndrome_5;
      stage_parity           <= syndrome_parity;
      stage_bad              <= syndrome_bad;
      stage_slot             <= syndrome_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: locator, degree and early failure
  // ---------------------------------------------------------------------------

  element_t cubic;
  logic     determinant_zero;
  logic     cubic_zero;

  assign cubic            = square(stage_determinant) ^ multiply(stage_s1, stage_numerator);
  assign determinant_zero = (stage_determinant == '0);
  assign cubic_zero       = (cubic == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      locator_valid <= 1'b0;
    end else begin
      locator_valid <= stage_valid;
    end
  end

  // With D = 0 the syndromes fit at most one error only if S5 = S1^5.
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      locator_parity <= stage_parity;
      locator_slot   <= stage_slot;
      if (determinant_zero) begin
        locator_0      <= 9'h001;
        locator_1      <= stage_s1;
        locator_2      <= '0;
        locator_3      <= '0;
        locator_degree <= (stage_s1 == '0) ? 2'd0 : 2'd1;
        locator_fail   <= stage_bad || (stage_fifth_difference != '0);
      end else begin
        locator_0      <= stage_determinant;
        locator_1      <= multiply(stage_determinant, stage_s1);
        locator_2      <= stage_numerator;
        locator_3      <= cubic;
        locator_degree <= cubic_zero ? 2'd2 : 2'd3;
        locator_fail   <= stage_bad || (!cubic_zero && !stage_parity);
      end
    end
  end

endmodule
