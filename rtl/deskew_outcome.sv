// ---------------------------------------------------------------------------
// deskew_outcome.sv  Block error flags from codeword outcomes
// ---------------------------------------------------------------------------

module deskew_outcome (
  input  logic       clk,
  input  logic       reset,

  input  logic       pop,
  input  logic [7:0] participants,
  input  logic       first,
  input  logic       crossing,
  input  logic       block_end,
  input  logic       bad,
  input  logic [7:0] unalign,
  input  logic [7:0] word_last,
  input  logic [7:0] word_fail,
  input  logic [7:0] draining,

  output logic [7:0] drain_done,

  output logic       outcome_pending,
  output logic       outcome_error
);

  // ---------------------------------------------------------------------------
  // Codeword state per lane
  // ---------------------------------------------------------------------------

  // open: the lane's current codeword has words read but no outcome yet.
  // straddle: that codeword also has words in the previous block.
  logic [7:0] open;
  logic [7:0] straddle;
  logic       error_current;
  logic       error_previous;

  logic [7:0] open_next;
  logic [7:0] straddle_next;
  logic       current_next;
  logic       previous_next;
  logic       next_block;

  always_comb begin
    open_next     = open;
    straddle_next = straddle;
    current_next  = first ? 1'b0 : error_current;
    previous_next = error_previous;
    next_block    = 1'b0;

    // Words of this read
    if (pop) begin
      if (bad) begin
        current_next = 1'b1;
        next_block   = crossing;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (participants[lane]) begin
          if (word_last[lane]) begin
            if (word_fail[lane]) begin
              current_next = 1'b1;
              if (crossing) begin
                next_block = 1'b1;
              end
              if (straddle_next[lane]) begin
                previous_next = 1'b1;
              end
            end
            open_next[lane]     = 1'b0;
            straddle_next[lane] = 1'b0;
          end else if (!draining[lane]) begin
            open_next[lane]     = 1'b1;
          end
        end
      end
    end

    // Block boundary
    if (pop && block_end) begin
      previous_next = current_next;
      current_next  = next_block;
      straddle_next = open_next;
    end

    // Dropped lanes count their open codeword as failed
    for (int lane = 0; lane < 8; lane++) begin
      if (unalign[lane] && open_next[lane]) begin
        current_next = 1'b1;
        if (straddle_next[lane]) begin
          previous_next = 1'b1;
        end
        open_next[lane]     = 1'b0;
        straddle_next[lane] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open           <= '0;
      straddle       <= '0;
      error_current  <= 1'b0;
      error_previous <= 1'b0;
    end else begin
      open           <= open_next;
      straddle       <= straddle_next;
      error_current  <= current_next;
      error_previous <= previous_next;
    end
  end

  assign drain_done      = draining & ~open;
  assign outcome_pending = |straddle;
  assign outcome_error   = error_previous;

endmodule
