// ---------------------------------------------------------------------------
// threshold_sync.sv  Request and acknowledge transfer of a threshold
// ---------------------------------------------------------------------------

module threshold_sync #(
  parameter int               WIDTH       = 5,
  parameter logic [WIDTH-1:0] RESET_VALUE = 5'd4
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_data
);

  logic [WIDTH-1:0] held_data;
  logic             request;
  logic             acknowledge;
  logic             synced_request;
  logic             synced_acknowledge;
  logic             busy;

  // Source side
  assign busy = request ^ synced_acknowledge;

  // held_data changes only with a new request, so the destination always samples a settled value
  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      held_data <= RESET_VALUE;
      request   <= 1'b0;
    end else if (!busy && source_data != held_data) begin
      held_data <= source_data;
      request   <= ~request;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (source_clk),
    .reset (source_reset),
    .d     (acknowledge),
    .q     (synced_acknowledge)
  );

  // Destination side
  sync_2ff u_request_sync (
    .clk   (destination_clk),
    .reset (destination_reset),
    .d     (request),
    .q     (synced_request)
  );

  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      acknowledge      <= 1'b0;
      destination_data <= RESET_VALUE;
    end else begin
      acknowledge <= synced_request;
      if (synced_request != acknowledge) begin
        destination_data <= held_data;
      end
    end
  end

endmodule
