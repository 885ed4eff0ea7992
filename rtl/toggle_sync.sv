// ---------------------------------------------------------------------------
// toggle_sync.sv  Event toggle synchronizer
// ---------------------------------------------------------------------------

module toggle_sync (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_pulse,
  input  logic destination_clk,
  input  logic destination_reset,
  output logic destination_pulse
);

  logic source_toggle;
  logic synced_toggle;
  logic previous_toggle;

  // Source toggle
  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      source_toggle <= 1'b0;
    end else if (source_pulse) begin
      source_toggle <= ~source_toggle;
    end
  end

  // Destination edge detect
  sync_2ff u_sync (
    .clk   (destination_clk),
    .reset (destination_reset),
    .d     (source_toggle),
    .q     (synced_toggle)
  );

  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      previous_toggle <= 1'b0;
    end else begin
      previous_toggle <= synced_toggle;
    end
  end

  assign destination_pulse = synced_toggle ^ previous_toggle;

endmodule
