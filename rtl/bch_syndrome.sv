// ---------------------------------------------------------------------------
// bch_syndrome.sv  Syndrome accumulator for BCH(512,484)
// ---------------------------------------------------------------------------

module bch_syndrome
  import gf9_pkg::*;
(
  input  logic           clk,
  input  logic           reset,

  input  logic [31:0]    in_data,
  input  logic           in_valid,
  input  logic           in_first,
  input  logic           in_bad,

  output logic           word_valid,
  output logic [3:0]     word_index,
  output logic [1:0]     word_slot,

  output logic           syndrome_valid,
  output element_t       syndrome_1,
  output element_t       syndrome_3,
  output element_t       syndrome_5,
  output logic           syndrome_parity,
  output logic           syndrome_bad,
  output logic [1:0]     syndrome_slot
);

  // ---------------------------------------------------------------------------
  // Word position and buffer slot
  // ---------------------------------------------------------------------------

  logic        receiving;
  logic [3:0]  next_index;
  logic [1:0]  codeword_slot;
  logic [1:0]  free_slot;

  assign word_valid = in_valid && (in_first || receiving);
  assign word_index = in_first ? 4'd0 : next_index;
  assign word_slot  = in_first ? free_slot : codeword_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving     <= 1'b0;
      next_index    <= 4'd0;
      codeword_slot <= 2'd0;
      free_slot     <= 2'd0;
    end else if (word_valid) begin
      receiving  <= (word_index != 4'd15);
      next_index <= word_index + 4'd1;
      if (in_first) begin
        codeword_slot <= free_slot;
        free_slot     <= (free_slot == 2'd2) ? 2'd0 : free_slot + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word contribution, one stage ahead of the loop
  // ---------------------------------------------------------------------------

  // Bit b of a word is weighted by alpha^(j*(30-b)), so that after the last
  // multiply by alpha^(32j) c[i] carries alpha^(j*(510-i)). Bit 31 of word 15
  // is the overall parity bit and stays out of the syndromes.
  logic [31:0] code_bits;
  element_t    weighted_1 [32];
  element_t    weighted_3 [32];
  element_t    weighted_5 [32];
  element_t    contribution_1;
  element_t    contribution_3;
  element_t    contribution_5;

  assign code_bits = {in_data[31] && (word_index != 4'd15), in_data[30:0]};

  for (genvar b = 0; b < 32; b++) begin : g_weight
    // Constant powers of alpha, named once so that simulators do not call
    // the constant function at every evaluation
    localparam element_t WEIGHT_1 = alpha_power(1 * (30 - b));
    localparam element_t WEIGHT_3 = alpha_power(3 * (30 - b));
    localparam element_t WEIGHT_5 = alpha_power(5 * (30 - b));

    assign weighted_1[b] = {M{code_bits[b]}} & WEIGHT_1;
    assign weighted_3[b] = {M{code_bits[b]}} & WEIGHT_3;
    assign weighted_5[b] = {M{code_bits[b]}} & WEIGHT_5;
  end

  always_comb begin
    contribution_1 = '0;
    contribution_3 = '0;
    contribution_5 = '0;
    for (int b = 0; b < 32; b++) begin
      contribution_1 = contribution_1 ^ weighted_1[b];
      contribution_3 = contribution_3 ^ weighted_3[b];
      contribution_5 = contribution_5 ^ weighted_5[b];
    end
  end

  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic        stage_bad;
  logic [1:0]  stage_slot;
  element_t    stage_1;
  element_t    stage_3;
  element_t    stage_5;
  logic        stage_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      stage_first  <= in_first;
      stage_last   <= (word_index == 4'd15);
      stage_bad    <= in_bad;
      stage_slot   <= word_slot;
      stage_1      <= contribution_1;
      stage_3      <= contribution_3;
      stage_5      <= contribution_5;
      stage_parity <= ^in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulation loop
  // ---------------------------------------------------------------------------

  localparam element_t STEP_1 = alpha_power(32 * 1);
  localparam element_t STEP_3 = alpha_power(32 * 3);
  localparam element_t STEP_5 = alpha_power(32 * 5);

  element_t accumulator_1;
  element_t accumulator_3;
  element_t accumulator_5;
  logic     accumulator_parity;
  logic     accumulator_bad;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      accumulator_1      <= (stage_first ? '0 : multiply(accumulator_1, STEP_1)) ^ stage_1;
      accumulator_3      <= (stage_first ? '0 : multiply(accumulator_3, STEP_3)) ^ stage_3;
      accumulator_5      <= (stage_first ? '0 : multiply(accumulator_5, STEP_5)) ^ stage_5;
      accumulator_parity <= (stage_first ? 1'b0 : accumulator_parity) ^ stage_parity;
      accumulator_bad    <= (stage_first ? 1'b0 : accumulator_bad) || stage_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= stage_valid && stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_last) begin
      syndrome_slot <= stage_slot;
    end
  end

  assign syndrome_1      = accumulator_1;
  assign syndrome_3      = accumulator_3;
  assign syndrome_5      = accumulator_5;
  assign syndrome_parity = accumulator_parity;
  assign syndrome_bad    = accumulator_bad;

endmodule
