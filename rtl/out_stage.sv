// ---------------------------------------------------------------------------
// out_stage.sv  Output register with two-entry skid buffer
// ---------------------------------------------------------------------------

module out_stage (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_error,

  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic         out_error,

  output logic         taken,
  output logic         taken_last
);

  // Entry layout: {error, last, first, data}
  localparam int WIDTH = 259;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] skid [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       skid_count;

  assign incoming   = {in_error, in_last, in_first, in_data};
  assign taken      = out_valid && out_ready;
  assign taken_last = head[257];
  assign out_data   = head[255:0];
  assign out_first  = head[256];
  assign out_error  = head[258];

  // ---------------------------------------------------------------------------
  // Skid entries
  // ---------------------------------------------------------------------------

  // Every incoming row is written at the write pointer, so out_ready only
  // steers the pointers and the head load, not the skid data.
  logic head_load;
  logic from_skid;
  logic kept;

  assign head_load = !out_valid || out_ready;
  assign from_skid = head_load && (skid_count != 2'd0);
  assign kept      = in_valid && !(head_load && (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      skid[0] <= '0;
      skid[1] <= '0;
    end else if (in_valid && (skid_count != 2'd2)) begin
      skid[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      skid_count    <= '0;
    end else begin
      if (kept) begin
        write_pointer <= !write_pointer;
      end
      if (from_skid) begin
        read_pointer  <= !read_pointer;
      end
      skid_count <= skid_count - {1'b0, from_skid} + {1'b0, kept};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      head      <= '0;
      out_valid <= 1'b0;
    end else if (head_load) begin
      if (skid_count != 2'd0) begin
        head      <= skid[read_pointer];
        out_valid <= 1'b1;
      end else if (in_valid) begin
        head      <= incoming;
        out_valid <= 1'b1;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
