// ---------------------------------------------------------------------------
// axi_regs.sv  AXI4-Lite register file for the receive codec
// ---------------------------------------------------------------------------

module axi_regs (
  input  logic         cfg_clk,
  input  logic         cfg_reset,
  input  logic         core_clk,
  input  logic         core_reset,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         cfg_irq,

  output logic [7:0]   lane_enable,
  output logic [4:0]   lock_threshold,
  output logic [4:0]   loss_threshold,
  input  logic [7:0]   lane_locked,
  input  logic [7:0]   lane_aligned,
  input  logic [17:0]  irq_event,

  input  logic [255:0] corrected_count,
  input  logic [255:0] failed_count,
  input  logic [255:0] lock_loss_count,
  input  logic [31:0]  block_count,
  input  logic [31:0]  drop_count,
  input  logic [31:0]  overflow_count
);

  // Word addresses
  localparam logic [9:0]  ID_WORD          = 10'h000;
  localparam logic [9:0]  LANE_ENABLE_WORD = 10'h001;
  localparam logic [9:0]  THRESHOLD_WORD   = 10'h002;
  localparam logic [9:0]  STATUS_WORD      = 10'h003;
  localparam logic [9:0]  IRQ_STATUS_WORD  = 10'h004;
  localparam logic [9:0]  IRQ_ENABLE_WORD  = 10'h005;
  localparam logic [9:0]  BLOCK_COUNT_WORD = 10'h006;
  localparam logic [9:0]  BLOCK_DROPS_WORD = 10'h007;
  localparam logic [9:0]  OVERFLOWS_WORD   = 10'h008;
  localparam logic [4:0]  LANE_PAGE        = 5'b00010;

  localparam logic [31:0] ID_VALUE         = 32'h4652_5831;

  // ---------------------------------------------------------------------------
  // Write channel (cfg_clk)
  // ---------------------------------------------------------------------------

  logic        address_full;
  logic        data_full;
  logic [9:0]  write_address;
  logic [17:0] write_data;
  logic [2:0]  write_strobe;
  logic        write_go;
  logic        write_pending;
  logic        address_taken;
  logic        data_taken;
  logic        response_taken;
  logic        address_full_next;
  logic        data_full_next;

  assign address_taken     = s_axi_awvalid & s_axi_awready;
  assign data_taken        = s_axi_wvalid & s_axi_wready;
  assign response_taken    = s_axi_bvalid & s_axi_bready;
  assign write_pending     = address_full & data_full & ~write_go & ~s_axi_bvalid;
  assign address_full_next = (address_full | address_taken) & ~response_taken;
  assign data_full_next    = (data_full | data_taken) & ~response_taken;

  // The response waits one cycle after write_go, so that cfg_irq already
  // reflects the write when bvalid is seen.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      address_full  <= 1'b0;
      data_full     <= 1'b0;
      write_go      <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      address_full  <= address_full_next;
      data_full     <= data_full_next;
      write_go      <= write_pending;
      s_axi_bvalid  <= write_go | (s_axi_bvalid & ~s_axi_bready);
      s_axi_awready <= ~core_reset & ~address_full_next;
      s_axi_wready  <= ~core_reset & ~data_full_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (address_taken) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (data_taken) begin
      write_data   <= s_axi_wdata[17:0];
      write_strobe <= s_axi_wstrb[2:0];
    end
  end

  assign s_axi_bresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Write into core_clk
  // ---------------------------------------------------------------------------

  // write_go is high for two core cycles. Only its first cycle writes, so a
  // W1C write cannot clear an event that arrives in the second one.
  logic        write_go_seen;
  logic        write_enable;
  logic [17:0] write_mask;

  always_ff @(posedge core_clk) begin
    write_go_seen <= write_go;
  end

  assign write_enable = write_go & ~write_go_seen;

  assign write_mask = {{2{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // ---------------------------------------------------------------------------
  // Core registers
  // ---------------------------------------------------------------------------

  logic [17:0] irq_status;
  logic [17:0] irq_enable;
  logic [17:0] irq_clear;

  assign irq_clear = (write_enable && write_address == IRQ_STATUS_WORD) ? (write_data & write_mask) : 18'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_enable    <= 8'hFF;
      lock_threshold <= 5'd4;
      loss_threshold <= 5'd8;
      irq_enable     <= 18'd0;
      irq_status     <= 18'd0;
    end else begin
      if (write_enable && write_address == LANE_ENABLE_WORD && write_strobe[0]) begin
        lane_enable <= write_data[7:0];
      end
      if (write_enable && write_address == THRESHOLD_WORD && write_strobe[0]) begin
        lock_threshold <= write_data[4:0];
      end
      if (write_enable && write_address == THRESHOLD_WORD && write_strobe[1]) begin
        loss_threshold <= write_data[12:8];
      end
      if (write_enable && write_address == IRQ_ENABLE_WORD) begin
        irq_enable <= (irq_enable & ~write_mask) | (write_data & write_mask);
      end

      // An event in the cycle of a clear leaves its bit set
      irq_status <= (irq_status & ~irq_clear) | irq_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt (cfg_clk)
  // ---------------------------------------------------------------------------

  always_ff @(posedge cfg_clk) begin
    cfg_irq <= |(irq_status & irq_enable);
  end

  // ---------------------------------------------------------------------------
  // Read channel (cfg_clk)
  // ---------------------------------------------------------------------------

  // A read waits while an accepted write has not been issued, so a read
  // accepted together with a write returns the written value.
  logic        read_full;
  logic [9:0]  read_address;
  logic        read_taken;
  logic        read_issue;
  logic        read_full_next;
  logic        read_valid_next;
  logic [31:0] read_value;

  assign read_taken      = s_axi_arvalid & s_axi_arready;
  assign read_issue      = read_full & ~write_pending;
  assign read_full_next  = (read_full | read_taken) & ~read_issue;
  assign read_valid_next = read_issue | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      read_full     <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      read_full     <= read_full_next;
      s_axi_rvalid  <= read_valid_next;
      s_axi_arready <= ~core_reset & ~read_full_next & ~read_valid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_taken) begin
      read_address <= s_axi_araddr[11:2];
    end
    if (read_issue) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  // Core registers reach rdata in one core period. A read returns their
  // values from the core edge in the middle of the cfg_clk cycle that loads rdata.
  logic [2:0]  lane;

  assign lane = read_address[4:2];

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ID_WORD:          read_value = ID_VALUE;
      LANE_ENABLE_WORD: read_value = {24'd0, lane_enable};
      THRESHOLD_WORD:   read_value = {19'd0, loss_threshold, 3'd0, lock_threshold};
      STATUS_WORD:      read_value = {16'd0, lane_aligned, lane_locked};
      IRQ_STATUS_WORD:  read_value = {14'd0, irq_status};
      IRQ_ENABLE_WORD:  read_value = {14'd0, irq_enable};
      BLOCK_COUNT_WORD: read_value = block_count;
      BLOCK_DROPS_WORD: read_value = drop_count;
      OVERFLOWS_WORD:   read_value = overflow_count;
      default: begin
        if (read_address[9:5] == LANE_PAGE) begin
          case (read_address[1:0])
            2'd0:    read_value = corrected_count[32*lane +: 32];
            2'd1:    read_value = failed_count[32*lane +: 32];
            2'd2:    read_value = lock_loss_count[32*lane +: 32];
            default: read_value = 32'd0;
          endcase
        end
      end
    endcase
  end

endmodule
