// ---------------------------------------------------------------------------
// gearbox.sv  Row assembly from eight lane gearboxes
// ---------------------------------------------------------------------------

module gearbox (
  input  logic         clk,
  input  logic         reset,

  input  logic         flush,
  input  logic         pop,
  input  logic         emit,
  input  logic [7:0]   clear,
  input  logic [4:0]   shift,
  input  logic [7:0]   row_index,
  input  logic [351:0] word_data,

  output logic         row_valid,
  output logic [7:0]   row_number,
  output logic [255:0] row_data
);

  // ---------------------------------------------------------------------------
  // Lane slices
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : g_slice
    gearbox_slice u_slice (
      .clk   (clk),
      .reset (reset),
      .flush (flush),
      .pop   (pop),
      .emit  (emit),
      .clear (clear[lane]),
      .shift (shift),
      .word  (word_data[44*lane +: 44]),
      .row   (row_data[32*lane +: 32])
    );
  end

  // ---------------------------------------------------------------------------
  // Row tags
  // ---------------------------------------------------------------------------

  logic       emit_q;
  logic [7:0] index_q;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      emit_q     <= 1'b0;
      index_q    <= '0;
      row_valid  <= 1'b0;
      row_number <= '0;
    end else begin
      emit_q     <= emit;
      index_q    <= row_index;
      row_valid  <= emit_q;
      row_number <= index_q;
    end
  end

endmodule
