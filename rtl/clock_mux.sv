// ---------------------------------------------------------------------------
// clock_mux.sv  Functional or scan clock select
// ---------------------------------------------------------------------------

module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // The kit has no clock multiplexer cell, so this stays one instance for the clock tree
  assign clk_out = scan_mode ? scan_clk : func_clk;

endmodule
