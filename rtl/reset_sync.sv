// ---------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assert
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta   <= 1'b1;
      stable <= 1'b1;
    end else begin
      meta   <= 1'b0;
      stable <= meta;
    end
  end

  assign reset = stable;

endmodule
