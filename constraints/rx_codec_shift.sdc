# ---------------------------------------------------------------------------
# rx_codec_shift.sdc  Top level constraints, scan shift mode
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF (the kit's Liberty units)

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# The clock_mux wrappers pass scan_clk to every register, and the chains shift on every
# scan_clk edge. For its shift hold repair the implementation flow leaves both pins free and
# false-pathed, as the lane's flow does; only scan_clk is a clock in this mode.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set_false_path -from [get_ports {scan_mode scan_en}]
} else {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  if {[llength $clock_gates] > 0} {
    # Hold the lanes' clock gate test enables at 0 against the 1 from scan_mode, since OpenSTA passes no
    # rising edge through the kit's ICG cell while SE is 1. Lanes read as timing views have no gates.
    set_case_analysis 0 [get_pins -filter "lib_pin_name == SE" -of_objects $clock_gates]
  }
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Clock ports are driven by the chip's clock buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk rclk* scan_clk}]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so their own delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Scan and data ports, scan_clk
# ---------------------------------------------------------------------------

# Every register runs on scan_clk here, so the data ports are timed on it too.
# The tester keeps 4000 ps (40%) of each port path, and the block the rest.
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {scan_in[*] phy*_data[*] phy*_valid out_ready s_axi_awaddr[*] s_axi_awvalid
                             s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*]
                             s_axi_arvalid s_axi_rready}]
set scan_outputs [get_ports {scan_out[*] out_data[*] out_valid out_first out_error s_axi_awready s_axi_wready
                             s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*]
                             s_axi_rvalid cfg_irq}]

set_input_delay  {*}$scan_outside -min 0.0    $scan_inputs
set_input_delay  {*}$scan_outside -max 4000.0 $scan_inputs

# The tester holds the recovered clocks low in shift, and each lane's clock mux passes scan_clk
# instead. The lane's timing view knows only its functional clocks, so its rclk pins are held too.
set_case_analysis 0 [get_ports {rclk*}]
set_output_delay {*}$scan_outside -min 0.0    $scan_outputs
set_output_delay {*}$scan_outside -max 4000.0 $scan_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n cfg_rst_n phy*_rst_n}]

# The resets assert asynchronously and release through reset_sync wrappers, so only their delay is bounded
set_max_delay 700.0 -ignore_clock_latency -from $reset_ports
# Release may fall in any cycle, since the reset_sync wrappers resynchronize it, so no hold or removal check applies
set_false_path -hold -from $reset_ports
