// ---------------------------------------------------------------------------
// sram_2p_32x46.sv  Two-port 32x46 SRAM wrapper
// ---------------------------------------------------------------------------

module sram_2p_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata_out),
    .raddr_in  (raddr_in),
    .ren_in    (ren_in),
    .wdata_in  (wdata_in),
    .waddr_in  (waddr_in),
    .wen_in    (wen_in),
    .wmask_in  (wmask_in),
    .rclk      (rclk),
    .wclk      (wclk)
  );

endmodule
