// ---------------------------------------------------------------------------
// deinterleaver.sv  Two-bank block deinterleaver
// ---------------------------------------------------------------------------

module deinterleaver (
  input  logic         clk,
  input  logic         reset,

  input  logic         flush,
  input  logic         row_valid,
  input  logic [7:0]   row_number,
  input  logic [255:0] row_data,

  input  logic         outcome_pending,
  input  logic         outcome_error,

  input  logic         taken,
  input  logic         taken_last,

  output logic         read_valid,
  output logic [255:0] read_data,
  output logic         read_first,
  output logic         read_last,
  output logic         read_error,

  output logic         block_drop
);

  typedef enum logic [2:0] {
    FREE    = 3'd0,
    WRITING = 3'd1,
    FULL    = 3'd2,
    READY   = 3'd3,
    READING = 3'd4
  } bank_state_t;

  // Output stage holds three rows: its register and two skid entries
  localparam logic [1:0] OUTPUT_ROOM = 2'd3;

  bank_state_t state [2];
  logic [1:0]  bank_error;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic       write_bank;
  logic       dropping;
  logic       start_bank;
  logic       start_ok;
  logic       row_write;

  assign start_ok   = (state[0] == FREE) || (state[1] == FREE);
  assign start_bank = state[0] != FREE;

  always_comb begin
    row_write = 1'b0;
    if (row_valid && !flush) begin
      if (row_number == 8'd0) begin
        row_write = start_ok;
      end else begin
        row_write = !dropping && (state[write_bank] == WRITING);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= 1'b0;
      dropping   <= 1'b0;
      block_drop <= 1'b0;
    end else begin
      block_drop <= 1'b0;
      if (flush) begin
        dropping <= 1'b0;
      end else if (row_valid && (row_number == 8'd0)) begin
        if (start_ok) begin
          write_bank <= start_bank;
          dropping   <= 1'b0;
        end else begin
          dropping   <= 1'b1;
          block_drop <= 1'b1;
        end
      end
    end
  end

  // Memory write registers
  logic [7:0]   reversed_row;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reversed_row[bit_index] = row_number[7 - bit_index];
    end
  end

  logic [1:0]   write_enable;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         write_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable  <= '0;
      write_address <= '0;
      write_data    <= '0;
      write_last    <= 1'b0;
    end else begin
      write_enable[0] <= row_write && (((row_number == 8'd0) ? start_bank : write_bank) == 1'b0);
      write_enable[1] <= row_write && (((row_number == 8'd0) ? start_bank : write_bank) == 1'b1);
      write_address   <= reversed_row;
      write_data      <= row_data;
      write_last      <= row_number == 8'd255;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic       read_bank;
  logic [7:0] read_address;
  logic       read_done;
  logic [1:0] in_flight;
  logic       read_issue;

  assign read_issue = (state[read_bank] == READING) && !read_done && (in_flight != OUTPUT_ROOM);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {1'b0, read_issue} - {1'b0, taken};
    end
  end

  // ---------------------------------------------------------------------------
  // Bank states
  // ---------------------------------------------------------------------------

  logic start_read [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      start_read[bank] = (state[bank] == READY) && (state[1 - bank] != READING);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state[0]   <= FREE;
      state[1]   <= FREE;
      bank_error <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        case (state[bank])
          FREE: begin
            if (row_write && (row_number == 8'd0) && (start_bank == 1'(bank))) begin
              state[bank] <= WRITING;
            end
          end
          WRITING: begin
            if (flush) begin
              state[bank] <= FREE;
            end else if (write_enable[bank] && write_last) begin
              state[bank] <= FULL;
            end
          end
          FULL: begin
            if (!outcome_pending) begin
              state[bank]      <= READY;
              bank_error[bank] <= outcome_error;
            end
          end
          READY: begin
            if (start_read[bank]) begin
              state[bank] <= READING;
            end
          end
          READING: begin
            if (taken && taken_last) begin
              state[bank] <= FREE;
            end
          end
          default: begin
            state[bank] <= FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank    <= 1'b0;
      read_address <= '0;
      read_done    <= 1'b0;
    end else if (start_read[0] || start_read[1]) begin
      read_bank    <= start_read[1];
      read_address <= '0;
      read_done    <= 1'b0;
    end else if (read_issue) begin
      read_address <= read_address + 8'd1;
      read_done    <= read_address == 8'd255;
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [255:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       enable;
    logic [7:0] address;

    assign enable  = write_enable[bank] || (read_issue && (read_bank == 1'(bank)));
    assign address = write_enable[bank] ? write_address : read_address;

    for (genvar part = 0; part < 4; part++) begin : g_part
      sram_1p_256x64 u_memory (
        .rd_out  (bank_data[bank][64*part +: 64]),
        .addr_in (address),
        .we_in   (write_enable[bank]),
        .wd_in   (write_data[64*part +: 64]),
        .clk     (clk),
        .ce_in   (enable)
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // The memory output passes through the bank select only and is registered
  // in the output stage, so a row occupies its slot for two cycles.
  logic bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      bank_q     <= 1'b0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_valid <= read_issue;
      bank_q     <= read_bank;
      read_first <= read_address == 8'd0;
      read_last  <= read_address == 8'd255;
      read_error <= bank_error[read_bank];
    end
  end

  assign read_data = bank_q ? bank_data[1] : bank_data[0];

endmodule
