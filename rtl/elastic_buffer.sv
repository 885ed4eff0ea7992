// ---------------------------------------------------------------------------
// elastic_buffer.sv  Codeword elastic buffer, rclk to core_clk
// ---------------------------------------------------------------------------

module elastic_buffer #(
  parameter int START_THRESHOLD = 9
) (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_valid,
  input  logic        write_start,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_enable,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_bad
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int b = 3; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  // -------------------------------------------------------------------------
  // Storage, start tag in bit 32
  // -------------------------------------------------------------------------

  logic [DEPTH-1:0][32:0] entries;

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------

  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] write_next;
  logic [4:0] read_gray;
  logic [4:0] read_gray_synced;
  logic       full;
  logic       dropping;
  logic       write_accept;

  assign write_next   = write_binary + 5'd1;
  assign full         = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_accept = write_valid && !full && (write_start || !dropping);

  // After a drop the rest of the codeword is dropped too, so the next start tag
  // always marks the short codeword and the read side fails it
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      dropping <= 1'b0;
    end else if (write_valid) begin
      dropping <= full || (dropping && !write_start);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (write_accept) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      entries[write_binary[3:0]] <= {write_start, write_data};
    end
  end

  sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (write_clk),
    .reset (write_reset),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------

  logic [4:0]  read_binary;
  logic [4:0]  read_next;
  logic [4:0]  write_gray_synced;
  logic [4:0]  fill;
  logic        empty;
  logic [32:0] head;
  logic        head_start;
  logic        reading;
  logic [3:0]  read_index;
  logic        discarding;
  logic        missed;
  logic        begin_codeword;
  logic        take_word;
  logic        pop;

  sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (read_clk),
    .reset (read_reset),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign fill       = gray_to_binary(write_gray_synced) - read_binary;
  assign empty      = fill == 5'd0;
  assign head       = entries[read_binary[3:0]];
  assign head_start = head[32];

  // Idle: untagged words are discarded, a start waits for enough of its codeword.
  // After a word misses its cycle the rest of the codeword enters as zeros and
  // its late words are discarded, because each of them has missed its own cycle.
  assign begin_codeword = !reading && !empty && head_start && fill >= 5'(START_THRESHOLD);
  assign take_word      = reading && !missed && !empty && !head_start;
  assign pop            = begin_codeword || (!empty && !head_start);
  assign read_next      = read_binary + 5'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      reading    <= 1'b0;
      read_index <= 4'd0;
      discarding <= 1'b0;
      missed     <= 1'b0;
    end else if (begin_codeword) begin
      reading    <= 1'b1;
      read_index <= 4'd1;
      discarding <= ~read_enable;
      missed     <= 1'b0;
    end else if (reading) begin
      read_index <= read_index + 4'd1;
      if (!take_word) begin
        missed <= 1'b1;
      end
      if (read_index == 4'd15) begin
        reading <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Decoder input registers
  // -------------------------------------------------------------------------

  // A word missing in its cycle enters as zeros and fails the codeword
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      out_data  <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_bad   <= 1'b0;
    end else begin
      out_valid <= begin_codeword ? read_enable : (reading && !discarding);
      out_first <= begin_codeword && read_enable;
      out_bad   <= reading && !discarding && !take_word;
      out_data  <= (begin_codeword || take_word) ? head[31:0] : 32'd0;
    end
  end

endmodule
