// ---------------------------------------------------------------------------
// bch_chien.sv  Chien search, error mask and codeword outcome
// ---------------------------------------------------------------------------

module bch_chien
  import gf9_pkg::*;
#(
  parameter  int CHIEN_WIDTH = 32,
  localparam int GROUPS      = gf9_pkg::WORDS * gf9_pkg::WORD_BITS / CHIEN_WIDTH,
  localparam int GROUP_BITS  = $clog2(GROUPS)
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    locator_valid,
  input  element_t                locator_0,
  input  element_t                locator_1,
  input  element_t                locator_2,
  input  element_t                locator_3,
  input  logic [1:0]              locator_degree,
  input  logic                    locator_fail,
  input  logic                    locator_parity,
  input  logic [1:0]              locator_slot,

  output logic                    read_enable,
  output logic [1:0]              read_slot,
  output logic [GROUP_BITS-1:0]   read_group,

  output logic                    mask_valid,
  output logic                    mask_last,
  output logic [CHIEN_WIDTH-1:0]  mask,
  input  logic                    mask_accept,

  output logic                    outcome_valid,
  output logic                    outcome_fail,
  output logic [1:0]              outcome_corrected,
  input  logic                    outcome_taken
);

  localparam int COPIES = CHIEN_WIDTH / 8;

  // ---------------------------------------------------------------------------
  // Locator hand-over
  // ---------------------------------------------------------------------------

  logic                   locator_pending;
  logic                   searching;
  logic [GROUP_BITS-1:0]  group;
  logic                   advance;
  logic                   last_group;
  logic                   load;

  assign advance    = !mask_valid || mask_accept;
  assign load       = (locator_valid || locator_pending) && advance && (!searching || last_group);

  always_ff @(posedge clk) begin
    if (reset) begin
      locator_pending <= 1'b0;
    end else if (load) begin
      locator_pending <= 1'b0;
    end else if (locator_valid) begin
      locator_pending <= 1'b1;
    end
  end

  // Checks start at the first reset: from a random start, state is
  // meaningless until the reset has reached this unit (simulation only;
  // synthesis ignores assertions and removes the flag)
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(locator_valid && locator_pending))
        else $error("error locator overwritten before the search took it");
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      searching  <= 1'b0;
      group      <= '0;
      last_group <= 1'b0;
    end else if (load) begin
      searching  <= 1'b1;
      group      <= '0;
      last_group <= 1'b0;
    end else if (searching && advance) begin
      searching  <= !last_group;
      group      <= group + 1'b1;
      last_group <= (group == GROUP_BITS'(GROUPS - 2));
    end
  end

  // ---------------------------------------------------------------------------
  // Codeword state during the search
  // ---------------------------------------------------------------------------

  logic [1:0]  search_degree;
  logic        search_fail;
  logic        search_parity;
  logic [1:0]  search_slot;

  always_ff @(posedge clk) begin
    if (load) begin
      search_degree <= locator_degree;
      search_fail   <= locator_fail;
      search_parity <= locator_parity;
      search_slot   <= locator_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Replicated locator terms and evaluators
  // ---------------------------------------------------------------------------

  // Copy c serves positions 8c to 8c+7 of a group and holds
  // lambda_k * alpha^(k*(CHIEN_WIDTH*group + 8c + 1)) for k = 1 to 3; position i
  // is in error when the locator vanishes at alpha^(i+1). lambda_0 is one register
  // for all copies, since synthesis would merge its equal copies anyway.
  element_t               constant_term;
  element_t               term [COPIES][1:3];
  logic [CHIEN_WIDTH-1:0] root;

  always_ff @(posedge clk) begin
    if (load) begin
      constant_term <= locator_0;
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    // Constant powers of alpha, named once so that simulators do not call
    // the constant function at every evaluation
    localparam element_t START_1 = alpha_power(1 * (8 * c + 1));
    localparam element_t START_2 = alpha_power(2 * (8 * c + 1));
    localparam element_t START_3 = alpha_power(3 * (8 * c + 1));
    localparam element_t STEP_1  = alpha_power(1 * CHIEN_WIDTH);
    localparam element_t STEP_2  = alpha_power(2 * CHIEN_WIDTH);
    localparam element_t STEP_3  = alpha_power(3 * CHIEN_WIDTH);

    always_ff @(posedge clk) begin
      if (load) begin
        term[c][1] <= multiply(locator_1, START_1);
        term[c][2] <= multiply(locator_2, START_2);
        term[c][3] <= multiply(locator_3, START_3);
      end else if (searching && advance) begin
        term[c][1] <= multiply(term[c][1], STEP_1);
        term[c][2] <= multiply(term[c][2], STEP_2);
        term[c][3] <= multiply(term[c][3], STEP_3);
      end
    end

    // Evaluators of this copy
    for (genvar q = 0; q < 8; q++) begin : g_evaluator
      localparam element_t OFFSET_1 = alpha_power(1 * q);
      localparam element_t OFFSET_2 = alpha_power(2 * q);
      localparam element_t OFFSET_3 = alpha_power(3 * q);

      assign root[8*c+q] = ((constant_term
                           ^ multiply(term[c][1], OFFSET_1)
                           ^ multiply(term[c][2], OFFSET_2)
                           ^ multiply(term[c][3], OFFSET_3)) == '0);
    end
  end

  // The last position of the last group is the overall parity bit, and
  // alpha^512 would alias position 0.
  logic [CHIEN_WIDTH-1:0] position_mask;

  assign position_mask = last_group ? {1'b0, {(CHIEN_WIDTH-1){1'b1}}} : '1;

  // ---------------------------------------------------------------------------
  // Mask register and buffer read
  // ---------------------------------------------------------------------------

  logic [1:0]  mask_degree;
  logic        mask_fail;
  logic        mask_parity;
  logic [1:0]  root_count;

  assign read_enable = searching && advance;
  assign read_slot   = search_slot;
  assign read_group  = group;

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid <= 1'b0;
    end else if (advance) begin
      mask_valid <= searching;
    end
  end

  // A codeword that is known to fail before the search is not corrected.
  always_ff @(posedge clk) begin
    if (searching && advance) begin
      mask        <= root & position_mask & {CHIEN_WIDTH{!search_fail}};
      mask_last   <= last_group;
      mask_degree <= search_degree;
      mask_fail   <= search_fail;
      mask_parity <= search_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Root count
  // ---------------------------------------------------------------------------

  // A non-zero locator of degree d has at most d roots, so a count modulo 4
  // is exact.
  function automatic logic [1:0] count_ones(input logic [CHIEN_WIDTH-1:0] bits);
    logic [1:0] partial [CHIEN_WIDTH];
    for (int i = 0; i < CHIEN_WIDTH; i++) begin
      partial[i] = 2'(bits[i]);
    end
    for (int span = 1; span < CHIEN_WIDTH; span = span * 2) begin
      for (int i = 0; i < CHIEN_WIDTH; i = i + 2 * span) begin
        partial[i] = partial[i] + partial[i + span];
      end
    end
    return partial[0];
  endfunction

  logic [1:0] group_count;

  assign group_count = count_ones(mask);

  always_ff @(posedge clk) begin
    if (reset) begin
      root_count <= '0;
    end else if (mask_valid && mask_accept) begin
      root_count <= mask_last ? 2'd0 : root_count + group_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------

  logic [1:0]  result_count;
  logic [1:0]  result_degree;
  logic        result_fail;
  logic        result_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      outcome_valid <= 1'b0;
    end else if (mask_valid && mask_accept && mask_last) begin
      outcome_valid <= 1'b1;
    end else if (outcome_taken) begin
      outcome_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_valid && mask_accept && mask_last) begin
      result_count  <= root_count + group_count;
      result_degree <= mask_degree;
      result_fail   <= mask_fail;
      result_parity <= mask_parity;
    end
  end

  // A parity mismatch with two or fewer errors places one more error in c[511].
  assign outcome_fail      = result_fail || (result_count != result_degree);
  assign outcome_corrected = outcome_fail                               ? 2'd0
                           : (result_parity != result_degree[0])        ? result_degree + 2'd1
                           :                                              result_degree;

endmodule
