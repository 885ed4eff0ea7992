// ---------------------------------------------------------------------------
// icg_model.v  Clock gate and tap cell models
// ---------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module TAPCELL_ASAP7_75t_R ();
endmodule
