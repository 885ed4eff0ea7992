// ---------------------------------------------------------------------------
// counters.sv  Event counters for lanes, blocks and overflows
// ---------------------------------------------------------------------------

module counters (
  input  logic         core_clk,
  input  logic         core_reset,

  input  logic [7:0]   codeword_done,
  input  logic [7:0]   codeword_fail,
  input  logic [15:0]  codeword_corrected,
  input  logic [7:0]   lock_lost,
  input  logic         block_done,
  input  logic         block_drop,
  input  logic         overflow,

  output logic [255:0] corrected_count,
  output logic [255:0] failed_count,
  output logic [255:0] lock_loss_count,
  output logic [31:0]  block_count,
  output logic [31:0]  drop_count,
  output logic [31:0]  overflow_count
);

  localparam int COUNTERS = 27;

  // ---------------------------------------------------------------------------
  // Event amounts
  // ---------------------------------------------------------------------------

  logic [1:0]  amount       [COUNTERS];
  logic [1:0]  amount_q     [COUNTERS];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      amount[lane]      = codeword_done[lane] ? codeword_corrected[2*lane +: 2] : 2'd0;
      amount[8 + lane]  = {1'b0, codeword_done[lane] & codeword_fail[lane]};
      amount[16 + lane] = {1'b0, lock_lost[lane]};
    end
    amount[24] = {1'b0, block_done};
    amount[25] = {1'b0, block_drop};
    amount[26] = {1'b0, overflow};
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (core_reset) begin
        amount_q[index] <= 2'd0;
      end else begin
        amount_q[index] <= amount[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters in byte segments
  // ---------------------------------------------------------------------------

  // Carries between bytes come from flags registered one cycle earlier, so
  // no carry chain is longer than a byte. With at most 3 added a cycle, the
  // low byte wraps only from 253 or more, which it reaches only from 248 or
  // more (low_near). Carries into bytes 1 and 2 are at least 85 cycles apart,
  // so their all-ones flags are never stale when used. The flags need no
  // reset for the same reason.
  logic [31:0] count        [COUNTERS];
  logic        low_near     [COUNTERS];
  logic        byte1_ones   [COUNTERS];
  logic        byte2_ones   [COUNTERS];
  logic [3:0]  low_sum      [COUNTERS];
  logic        carry_byte1  [COUNTERS];
  logic        carry_byte2  [COUNTERS];
  logic        carry_byte3  [COUNTERS];

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      low_sum[index]     = {1'b0, count[index][2:0]} + {2'd0, amount_q[index]};
      carry_byte1[index] = low_near[index] & low_sum[index][3];
      carry_byte2[index] = carry_byte1[index] & byte1_ones[index];
      carry_byte3[index] = carry_byte2[index] & byte2_ones[index];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      low_near[index]   <= &count[index][7:3];
      byte1_ones[index] <= &count[index][15:8];
      byte2_ones[index] <= &count[index][23:16];

      if (core_reset) begin
        count[index] <= 32'd0;
      end else begin
        count[index][7:0]   <= count[index][7:0] + {6'd0, amount_q[index]};
        count[index][15:8]  <= count[index][15:8] + {7'd0, carry_byte1[index]};
        count[index][23:16] <= count[index][23:16] + {7'd0, carry_byte2[index]};
        count[index][31:24] <= count[index][31:24] + {7'd0, carry_byte3[index]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      corrected_count[32*lane +: 32] = count[lane];
      failed_count[32*lane +: 32]    = count[8 + lane];
      lock_loss_count[32*lane +: 32] = count[16 + lane];
    end
    block_count    = count[24];
    drop_count     = count[25];
    overflow_count = count[26];
  end

endmodule
