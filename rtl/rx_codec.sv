// ---------------------------------------------------------------------------
// rx_codec.sv  Receive codec top level
// ---------------------------------------------------------------------------

module rx_codec (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         rclk0,
  input  logic         phy0_rst_n,
  input  logic [31:0]  phy0_data,
  input  logic         phy0_valid,

  input  logic         rclk1,
  input  logic         phy1_rst_n,
  input  logic [31:0]  phy1_data,
  input  logic         phy1_valid,

  input  logic         rclk2,
  input  logic         phy2_rst_n,
  input  logic [31:0]  phy2_data,
  input  logic         phy2_valid,

  input  logic         rclk3,
  input  logic         phy3_rst_n,
  input  logic [31:0]  phy3_data,
  input  logic         phy3_valid,

  input  logic         rclk4,
  input  logic         phy4_rst_n,
  input  logic [31:0]  phy4_data,
  input  logic         phy4_valid,

  input  logic         rclk5,
  input  logic         phy5_rst_n,
  input  logic [31:0]  phy5_data,
  input  logic         phy5_valid,

  input  logic         rclk6,
  input  logic         phy6_rst_n,
  input  logic [31:0]  phy6_data,
  input  logic         phy6_valid,

  input  logic         rclk7,
  input  logic         phy7_rst_n,
  input  logic [31:0]  phy7_data,
  input  logic         phy7_valid,

  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic         out_error,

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

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [25:0]  scan_in,
  output logic [25:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clock roots and resets
  // ---------------------------------------------------------------------------

  logic core_clock;
  logic cfg_clock;
  logic core_reset;
  logic cfg_reset;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  reset_sync u_core_reset_sync (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  reset_sync u_cfg_reset_sync (
    .clk   (cfg_clock),
    .rst_n (cfg_rst_n),
    .reset (cfg_reset)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [351:0] dec_data;
  logic [7:0]   dec_valid;
  logic [7:0]   dec_last;
  logic [7:0]   dec_fail;
  logic [7:0]   lane_locked;
  logic [7:0]   lane_lock_lost;
  logic [15:0]  lane_corrected;
  logic [7:0]   lane_enable;
  logic [7:0]   active_enable;
  logic [4:0]   lock_threshold;
  logic [4:0]   loss_threshold;

  rx_lane u_lane0 (
    .rclk               (rclk0),
    .phy_rst_n          (phy0_rst_n),
    .phy_data           (phy0_data),
    .phy_valid          (phy0_valid),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .dec_data           (dec_data[0 +: 44]),
    .dec_valid          (dec_valid[0]),
    .dec_last           (dec_last[0]),
    .dec_fail           (dec_fail[0]),
    .ctl_enable         (active_enable[0]),
    .ctl_lock_threshold (lock_threshold),
    .ctl_loss_threshold (loss_threshold),
    .stat_locked        (lane_locked[0]),
    .stat_lock_lost     (lane_lock_lost[0]),
    .stat_corrected     (lane_corrected[0 +: 2]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0 +: 3]),
    .scan_out           (scan_out[0 +: 3])
  );

  rx_lane u_lane1 (
    .rclk               (rclk1),
    .phy_rst_n          (phy1_rst_n),
    .phy_data           (phy1_data),
    .phy_valid          (phy1_valid),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .dec_data           (dec_data[44 +: 44]),
    .dec_valid          (dec_valid[1]),
    .dec_last           (dec_last[1]),
    .dec_fail           (dec_fail[1]),
    .ctl_enable         (active_enable[1]),
    .ctl_lock_threshold (lock_threshold),
    .ctl_loss_threshold (loss_threshold),
    .stat_locked        (lane_locked[1]),
    .stat_lock_lost     (lane_lock_lost[1]),
    .stat_corrected     (lane_corrected[2 +: 2]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3 +: 3]),
    .scan_out           (scan_out[3 +: 3])
  );

  rx_lane u_lane2 (
    .rclk               (rclk2),
    .phy_rst_n          (phy2_rst_n),
    .phy_data           (phy2_data),
    .phy_valid          (phy2_valid),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .dec_data           (dec_data[88 +: 44]),
    .dec_valid          (dec_valid[2]),
    .dec_last           (dec_last[2]),
    .dec_fail           (dec_fail[2]),
    .ctl_enable         (active_enable[2]),
    .ctl_lock_threshold (lock_threshold),
    .ctl_loss_threshold (loss_threshold),
    .stat_locked        (lane_locked[2]),
    .stat_lock_lost     (lane_lock_lost[2]),
    .stat_corrected     (lane_corrected[4 +: 2]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[6 +: 3]),
    .scan_out           (scan_out[6 +: 3])
  );

  rx_lane u_lane3 (
    .rclk               (rclk3),
    .phy_rst_n          (phy3_rst_n),
    .phy_data           (phy3_data),
    .phy_valid          (phy3_valid),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .dec_data           (dec_data[132 +: 44]),
    .dec_valid          (dec_valid[3]),
    .dec_last           (dec_last[3]),
    .dec_fail           (dec_fail[3]),
    .ctl_enable         (active_enable[3]),
    .ctl_lock_threshold (lock_threshold),
    .ctl_loss_threshold (loss_threshold),
    .stat_locked        (lane_locked[3]),
    .stat_lock_lost     (lane_lock_lost[3]),
    .stat_corrected     (lane_corrected[6 +: 2]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9 +: 3]),
    .scan_out           (scan_out[9 +: 3])
  );

  rx_lane u_lane4 (
    .rclk               (rclk4),
    .phy_rst_n          (phy4_rst_n),
    .phy_data           (phy4_data),
    .phy_valid          (phy4_valid),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .dec_data           (dec_data[176 +: 44]),
    .dec_valid          (dec_valid[4]),
    .dec_last           (dec_last[4]),
    .dec_fail           (dec_fail[4]),
    .ctl_enable         (active_enable[4]),
    .ctl_lock_threshold (lock_threshold),
    .ctl_loss_threshold (loss_threshold),
    .stat_locked        (lane_locked[4]),
    .stat_lock_lost     (lane_lock_lost[4]),
    .stat_corrected     (lane_corrected[8 +: 2]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[12 +: 3]),
    .scan_out           (scan_out[12 +: 3])
  );

  rx_lane u_lane5 (
    .rclk               (rclk5),
    .phy_rst_n          (phy5_rst_n),
    .phy_data           (phy5_data),
    .phy_valid          (phy5_valid),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .dec_data           (dec_data[220 +: 44]),
    .dec_valid          (dec_valid[5]),
    .dec_last           (dec_last[5]),
    .dec_fail           (dec_fail[5]),
    .ctl_enable         (active_enable[5]),
    .ctl_lock_threshold (lock_threshold),
    .ctl_loss_threshold (loss_threshold),
    .stat_locked        (lane_locked[5]),
    .stat_lock_lost     (lane_lock_lost[5]),
    .stat_corrected     (lane_corrected[10 +: 2]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15 +: 3]),
    .scan_out           (scan_out[15 +: 3])
  );

  rx_lane u_lane6 (
    .rclk               (rclk6),
    .phy_rst_n          (phy6_rst_n),
    .phy_data           (phy6_data),
    .phy_valid          (phy6_valid),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .dec_data           (dec_data[264 +: 44]),
    .dec_valid          (dec_valid[6]),
    .dec_last           (dec_last[6]),
    .dec_fail           (dec_fail[6]),
    .ctl_enable         (active_enable[6]),
    .ctl_lock_threshold (lock_threshold),
    .ctl_loss_threshold (loss_threshold),
    .stat_locked        (lane_locked[6]),
    .stat_lock_lost     (lane_lock_lost[6]),
    .stat_corrected     (lane_corrected[12 +: 2]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[18 +: 3]),
    .scan_out           (scan_out[18 +: 3])
  );

  rx_lane u_lane7 (
    .rclk               (rclk7),
    .phy_rst_n          (phy7_rst_n),
    .phy_data           (phy7_data),
    .phy_valid          (phy7_valid),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .dec_data           (dec_data[308 +: 44]),
    .dec_valid          (dec_valid[7]),
    .dec_last           (dec_last[7]),
    .dec_fail           (dec_fail[7]),
    .ctl_enable         (active_enable[7]),
    .ctl_lock_threshold (lock_threshold),
    .ctl_loss_threshold (loss_threshold),
    .stat_locked        (lane_locked[7]),
    .stat_lock_lost     (lane_lock_lost[7]),
    .stat_corrected     (lane_corrected[14 +: 2]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[21 +: 3]),
    .scan_out           (scan_out[21 +: 3])
  );

  // ---------------------------------------------------------------------------
  // Data path
  // ---------------------------------------------------------------------------

  logic [7:0]   lane_aligned;
  logic         overflow;
  logic         gear_pop;
  logic         gear_emit;
  logic [7:0]   gear_clear;
  logic [4:0]   gear_shift;
  logic [7:0]   gear_row;
  logic         flush;
  logic [351:0] word_data;
  logic         outcome_pending;
  logic         outcome_error;

  deskew u_deskew (
    .clk             (core_clock),
    .reset           (core_reset),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .dec_last        (dec_last),
    .dec_fail        (dec_fail),
    .lane_locked     (lane_locked),
    .lane_enable     (lane_enable),
    .enable          (active_enable),
    .aligned         (lane_aligned),
    .overflow        (overflow),
    .gear_pop        (gear_pop),
    .gear_emit       (gear_emit),
    .gear_clear      (gear_clear),
    .gear_shift      (gear_shift),
    .gear_row        (gear_row),
    .flush           (flush),
    .word_data       (word_data),
    .outcome_pending (outcome_pending),
    .outcome_error   (outcome_error)
  );

  logic         row_valid;
  logic [7:0]   row_number;
  logic [255:0] row_data;

  gearbox u_gearbox (
    .clk        (core_clock),
    .reset      (core_reset),
    .flush      (flush),
    .pop        (gear_pop),
    .emit       (gear_emit),
    .clear      (gear_clear),
    .shift      (gear_shift),
    .row_index  (gear_row),
    .word_data  (word_data),
    .row_valid  (row_valid),
    .row_number (row_number),
    .row_data   (row_data)
  );

  logic         read_valid;
  logic [255:0] read_data;
  logic         read_first;
  logic         read_last;
  logic         read_error;
  logic         taken;
  logic         taken_last;
  logic         block_drop;

  deinterleaver u_deinterleaver (
    .clk             (core_clock),
    .reset           (core_reset),
    .flush           (flush),
    .row_valid       (row_valid),
    .row_number      (row_number),
    .row_data        (row_data),
    .outcome_pending (outcome_pending),
    .outcome_error   (outcome_error),
    .taken           (taken),
    .taken_last      (taken_last),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_error      (read_error),
    .block_drop      (block_drop)
  );

  out_stage u_out_stage (
    .clk        (core_clock),
    .reset      (core_reset),
    .in_valid   (read_valid),
    .in_data    (read_data),
    .in_first   (read_first),
    .in_last    (read_last),
    .in_error   (read_error),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_first  (out_first),
    .out_error  (out_error),
    .taken      (taken),
    .taken_last (taken_last)
  );

  // ---------------------------------------------------------------------------
  // Events, counters and registers
  // ---------------------------------------------------------------------------

  logic [7:0]   codeword_done;
  logic [7:0]   codeword_fail;
  logic         block_done;
  logic [17:0]  irq_event;

  assign codeword_done = dec_valid & dec_last;
  assign codeword_fail = dec_valid & dec_last & dec_fail;
  assign block_done    = taken && taken_last;
  assign irq_event     = {overflow, block_drop, codeword_fail, lane_lock_lost};

  logic [255:0] corrected_count;
  logic [255:0] failed_count;
  logic [255:0] lock_loss_count;
  logic [31:0]  block_count;
  logic [31:0]  drop_count;
  logic [31:0]  overflow_count;

  counters u_counters (
    .core_clk           (core_clock),
    .core_reset         (core_reset),
    .codeword_done      (codeword_done),
    .codeword_fail      (codeword_fail),
    .codeword_corrected (lane_corrected),
    .lock_lost          (lane_lock_lost),
    .block_done         (block_done),
    .block_drop         (block_drop),
    .overflow           (overflow),
    .corrected_count    (corrected_count),
    .failed_count       (failed_count),
    .lock_loss_count    (lock_loss_count),
    .block_count        (block_count),
    .drop_count         (drop_count),
    .overflow_count     (overflow_count)
  );

  axi_regs u_axi_regs (
    .cfg_clk         (cfg_clock),
    .cfg_reset       (cfg_reset),
    .core_clk        (core_clock),
    .core_reset      (core_reset),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .cfg_irq         (cfg_irq),
    .lane_enable     (lane_enable),
    .lock_threshold  (lock_threshold),
    .loss_threshold  (loss_threshold),
    .lane_locked     (lane_locked),
    .lane_aligned    (lane_aligned),
    .irq_event       (irq_event),
    .corrected_count (corrected_count),
    .failed_count    (failed_count),
    .lock_loss_count (lock_loss_count),
    .block_count     (block_count),
    .drop_count      (drop_count),
    .overflow_count  (overflow_count)
  );

  // Top scan chains are inserted later
  assign scan_out[25:24] = 2'b00;

endmodule
