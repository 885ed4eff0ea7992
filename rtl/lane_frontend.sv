// ---------------------------------------------------------------------------
// lane_frontend.sv  PHY capture, bit-slip aligner and codeword hunt
// ---------------------------------------------------------------------------

module lane_frontend (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] phy_data,
  input  logic        phy_valid,
  input  logic [4:0]  lock_threshold,
  input  logic        rehunt,
  output logic        locked,
  output logic        lock_lost,
  output logic        write_valid,
  output logic        write_start,
  output logic [31:0] write_data
);

  // -------------------------------------------------------------------------
  // Syndrome weights
  // -------------------------------------------------------------------------

  // Bit j of a word weighs alpha^(order * (31 - j)) in the word's Horner term
  function automatic logic [287:0] word_weights(input int order);
    logic [287:0] weights;
    for (int j = 0; j < 32; j++) begin
      weights[9*j +: 9] = gf9_pkg::alpha_power(order * (31 - j));
    end
    return weights;
  endfunction

  // Multiplication by alpha^(32 * order), one column per bit of the operand
  function automatic logic [80:0] step_weights(input int order);
    logic [80:0] weights;
    for (int b = 0; b < 9; b++) begin
      weights[9*b +: 9] = gf9_pkg::alpha_power(32 * order + b);
    end
    return weights;
  endfunction

  function automatic logic [8:0] weigh_word(input logic [31:0] bits, input logic [287:0] weights);
    logic [8:0] sum;
    sum = 9'd0;
    for (int j = 0; j < 32; j++) begin
      sum = sum ^ (bits[j] ? weights[9*j +: 9] : 9'd0);
    end
    return sum;
  endfunction

  function automatic logic [8:0] weigh_element(input logic [8:0] bits, input logic [80:0] weights);
    logic [8:0] sum;
    sum = 9'd0;
    for (int b = 0; b < 9; b++) begin
      sum = sum ^ (bits[b] ? weights[9*b +: 9] : 9'd0);
    end
    return sum;
  endfunction

  localparam logic [287:0] WORD_WEIGHTS_1 = word_weights(1);
  localparam logic [287:0] WORD_WEIGHTS_3 = word_weights(3);
  localparam logic [287:0] WORD_WEIGHTS_5 = word_weights(5);
  localparam logic [80:0]  STEP_WEIGHTS_1 = step_weights(1);
  localparam logic [80:0]  STEP_WEIGHTS_3 = step_weights(3);
  localparam logic [80:0]  STEP_WEIGHTS_5 = step_weights(5);

  // -------------------------------------------------------------------------
  // Capture
  // -------------------------------------------------------------------------

  logic [31:0] capture_data;
  logic        capture_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_data  <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture_data  <= phy_data;
      capture_valid <= phy_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Bit-slip aligner
  // -------------------------------------------------------------------------

  logic        slip;
  logic [4:0]  offset;
  logic        skip_pending;
  logic        slip_seen;
  logic [31:1] previous_data;
  logic [62:0] window;
  logic [31:0] aligned_data;
  logic        aligned_valid;
  logic        aligned_slipped;
  logic        aligned_output;

  // The window starts at bit 1 of the previous word, so offset 0 selects the
  // captured word whole and it leaves without waiting for the next capture.
  // Other offsets follow a slip, by which time the previous word is valid.
  assign window         = {capture_data, previous_data};
  assign aligned_output = capture_valid & ~skip_pending;

  // A slip from offset 0 to 1 would start the next word inside the word
  // already sent, so one capture is skipped
  always_ff @(posedge clk) begin
    if (reset) begin
      offset       <= 5'd0;
      skip_pending <= 1'b0;
    end else begin
      if (slip) begin
        offset <= offset + 5'd1;
      end
      if (slip && offset == 5'd0) begin
        skip_pending <= 1'b1;
      end else if (capture_valid) begin
        skip_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_data   <= '0;
      aligned_data    <= '0;
      aligned_valid   <= 1'b0;
      aligned_slipped <= 1'b0;
      slip_seen       <= 1'b0;
    end else begin
      if (capture_valid) begin
        previous_data <= capture_data[31:1];
      end
      aligned_valid <= aligned_output;
      if (aligned_output) begin
        aligned_data    <= 32'(window >> (offset - 5'd1));
        aligned_slipped <= slip_seen;
        slip_seen       <= slip;
      end else begin
        slip_seen <= slip_seen | slip;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Word index and elastic buffer write
  // -------------------------------------------------------------------------

  logic [3:0] word_index;
  logic       writing;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_index <= 4'd0;
    end else if (aligned_valid) begin
      word_index <= word_index + 4'd1;
    end
  end

  // A codeword that has started into the buffer is always completed, even across a rehunt
  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
    end else if (aligned_valid) begin
      if (word_index == 4'd0) begin
        writing <= locked;
      end else if (word_index == 4'd15) begin
        writing <= 1'b0;
      end
    end
  end

  assign write_valid = aligned_valid & (word_index == 4'd0 ? locked : writing);
  assign write_start = word_index == 4'd0;
  assign write_data  = aligned_data;

  // -------------------------------------------------------------------------
  // Codeword check, word terms
  // -------------------------------------------------------------------------

  logic [31:0] polynomial_bits;
  logic [8:0]  term_1;
  logic [8:0]  term_3;
  logic [8:0]  term_5;
  logic        term_parity;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic        term_tainted;

  // Bit 31 of word 15 is the overall parity bit and stays out of the syndromes
  assign polynomial_bits = {aligned_data[31] & (word_index != 4'd15), aligned_data[30:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      term_1       <= '0;
      term_3       <= '0;
      term_5       <= '0;
      term_parity  <= 1'b0;
      term_valid   <= 1'b0;
      term_first   <= 1'b0;
      term_last    <= 1'b0;
      term_tainted <= 1'b0;
    end else begin
      term_valid <= aligned_valid;
      if (aligned_valid) begin
        term_1       <= weigh_word(polynomial_bits, WORD_WEIGHTS_1);
        term_3       <= weigh_word(polynomial_bits, WORD_WEIGHTS_3);
        term_5       <= weigh_word(polynomial_bits, WORD_WEIGHTS_5);
        term_parity  <= ^aligned_data;
        term_first   <= word_index == 4'd0;
        term_last    <= word_index == 4'd15;
        term_tainted <= aligned_slipped & (word_index != 4'd0);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Codeword check, accumulation
  // -------------------------------------------------------------------------

  logic [8:0] sum_1;
  logic [8:0] sum_3;
  logic [8:0] sum_5;
  logic       sum_parity;
  logic       sum_tainted;
  logic       check_done;
  logic [8:0] carried_1;
  logic [8:0] carried_3;
  logic [8:0] carried_5;

  // The loop holds only the constant multiply and one XOR
  assign carried_1 = term_first ? 9'd0 : weigh_element(sum_1, STEP_WEIGHTS_1);
  assign carried_3 = term_first ? 9'd0 : weigh_element(sum_3, STEP_WEIGHTS_3);
  assign carried_5 = term_first ? 9'd0 : weigh_element(sum_5, STEP_WEIGHTS_5);

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_1       <= '0;
      sum_3       <= '0;
      sum_5       <= '0;
      sum_parity  <= 1'b0;
      sum_tainted <= 1'b0;
      check_done  <= 1'b0;
    end else begin
      check_done <= term_valid & term_last;
      if (term_valid) begin
        sum_1       <= carried_1 ^ term_1;
        sum_3       <= carried_3 ^ term_3;
        sum_5       <= carried_5 ^ term_5;
        sum_parity  <= (sum_parity & ~term_first) ^ term_parity;
        sum_tainted <= (sum_tainted & ~term_first) | term_tainted;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Hunt and lock
  // -------------------------------------------------------------------------

  logic       codeword_good;
  logic [4:0] good_count;
  logic [4:0] lock_target;
  logic       slip_deferred;
  logic       check_skip;

  assign codeword_good = sum_1 == 9'd0 && sum_3 == 9'd0 && sum_5 == 9'd0 && !sum_parity;
  assign lock_target   = lock_threshold == 5'd0 ? 5'd1 : lock_threshold;

  // A codeword that straddles a slip is neither counted nor slipped on.
  // The slip of a rehunt waits for the codeword being written to end, so that
  // it reaches the decoder whole at the old alignment. The check of that
  // codeword comes after the slip and is skipped, or it would slip again.
  always_ff @(posedge clk) begin
    if (reset) begin
      locked        <= 1'b0;
      lock_lost     <= 1'b0;
      good_count    <= 5'd0;
      slip          <= 1'b0;
      slip_deferred <= 1'b0;
      check_skip    <= 1'b0;
    end else begin
      lock_lost <= 1'b0;
      slip      <= 1'b0;
      if (locked) begin
        if (rehunt) begin
          locked        <= 1'b0;
          lock_lost     <= 1'b1;
          good_count    <= 5'd0;
          slip_deferred <= 1'b1;
          check_skip    <= 1'b1;
        end
      end else if (slip_deferred) begin
        if (!writing || (aligned_valid && word_index == 4'd15)) begin
          slip_deferred <= 1'b0;
          slip          <= 1'b1;
        end
      end else if (check_done && !sum_tainted && check_skip) begin
        check_skip <= 1'b0;
      end else if (check_done && !sum_tainted) begin
        if (codeword_good) begin
          good_count <= good_count + 5'd1;
          if (good_count + 5'd1 >= lock_target) begin
            locked <= 1'b1;
          end
        end else begin
          good_count <= 5'd0;
          slip       <= 1'b1;
        end
      end
    end
  end

endmodule
