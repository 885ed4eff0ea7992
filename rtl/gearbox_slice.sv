// ---------------------------------------------------------------------------
// gearbox_slice.sv  44-to-32 bit gearbox of one lane
// ---------------------------------------------------------------------------

module gearbox_slice (
  input  logic        clk,
  input  logic        reset,

  input  logic        flush,
  input  logic        pop,
  input  logic        emit,
  input  logic        clear,
  input  logic [4:0]  shift,
  input  logic [43:0] word,

  output logic [31:0] row
);

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  // Each slice keeps its own copy to limit the fanout of the shift select
  logic       pop_q;
  logic       emit_q;
  logic       clear_q;
  logic [4:0] shift_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_q   <= 1'b0;
      emit_q  <= 1'b0;
      clear_q <= 1'b0;
      shift_q <= '0;
    end else begin
      pop_q   <= pop;
      emit_q  <= emit;
      clear_q <= clear;
      shift_q <= shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Bit buffer
  // ---------------------------------------------------------------------------

  // Bits above the fill level are always zero, so a new word is ORed in place
  logic [74:0] buffer;
  logic [74:0] remaining;
  logic [74:0] placed;

  always_comb begin
    if (emit_q && clear_q) begin
      remaining = '0;
    end else if (emit_q) begin
      remaining = {32'd0, buffer[74:32]};
    end else begin
      remaining = buffer;
    end
  end

  assign placed = pop_q ? ({31'd0, word} << shift_q) : 75'd0;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      buffer <= '0;
      row    <= '0;
    end else begin
      buffer <= remaining | placed;
      if (emit_q) begin
        row <= buffer[31:0];
      end
    end
  end

endmodule
