# ---------------------------------------------------------------------------
# rx_lane_shift.sdc  Lane partition constraints, scan shift mode
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF (the kit's Liberty units)

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# The clock_mux wrappers pass scan_clk to every register, and the chains shift on every
# scan_clk edge. OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so for its hold repair the implementation flow leaves both pins free and false-pathed. Only
# scan_clk is a clock in this mode, and the paths between the functional trees then get a
# hold check for shift and for capture on scan_clk.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set_false_path -from [get_ports {scan_mode scan_en}]
} else {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  if {![info exists ::scan_enable_free]} {
    # Hold the clock gates' test enables at 0 against the 1 from scan_mode, since OpenSTA passes no rising
    # edge through the kit's ICG cell while SE is 1. The flow's own reports clock the gate outputs instead.
    set_case_analysis 0 [get_pins -filter "lib_pin_name == SE" \
                           -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *]]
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

# The top's views are written without drivers, since write_timing_model adds the driver's delay to every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  # Clock ports are driven by a branch buffer of the top's tree
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rclk scan_clk}]
}
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Scan and data ports, scan_clk
# ---------------------------------------------------------------------------

# Every register runs on scan_clk here, so the PHY and core ports are timed on it too.
# The top keeps 4000 ps (40%) of each port path, and the lane the rest.
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {scan_in[*] phy_data[*] phy_valid ctl_enable ctl_lock_threshold[*] ctl_loss_threshold[*]}]
set scan_outputs [get_ports {scan_out[*] dec_data[*] dec_valid dec_last dec_fail stat_locked stat_lock_lost stat_corrected[*]}]

set_input_delay  {*}$scan_outside -min 0.0    $scan_inputs
set_input_delay  {*}$scan_outside -max 4000.0 $scan_inputs
set_output_delay {*}$scan_outside -min 0.0    $scan_outputs
set_output_delay {*}$scan_outside -max 4000.0 $scan_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The resets assert asynchronously and release through reset_sync wrappers, so only their delay is bounded
set_max_delay 700.0 -ignore_clock_latency -from [get_ports {phy_rst_n core_rst_n}]
# Release may fall in any cycle, since the reset_sync wrappers resynchronize it, so no hold or removal check applies
set_false_path -hold -from [get_ports {phy_rst_n core_rst_n}]
