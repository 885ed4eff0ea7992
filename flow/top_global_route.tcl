# ---------------------------------------------------------------------------
# top_global_route.tcl  Global route stage of the top
# ---------------------------------------------------------------------------

# With its parasitics taken from the global route, the resizer legalizes the cells that it adds
# itself, within the legalizer's default reach of 500 sites and 100 rows. At the top a buffer that
# it puts along a net crossing a lane on M7 can lie farther than that from any row, and the stage
# then stops (DPL-0036, four wire buffers in run 53). Here the repair therefore only sizes and swaps
# cells, which stay where they stand, and the repair stage takes the rest on the routed wires.
rename repair_design repair_design_adding
proc repair_design {args} {
  puts "repair_design left to the repair stage on the routed wires"
}

rename repair_timing repair_timing_adding
proc repair_timing {args} {
  uplevel 1 [list repair_timing_adding {*}$args -skip_buffering -skip_gate_cloning]
}

source $::env(FLOW_DIR)/global_route.tcl
