# ---------------------------------------------------------------------------
# detail_place.tcl  Electrical repair and detailed placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

open_stage $out_dir/global_place.odb $::env(SDC)

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

detailed_placement

# The top's port paths cross lanes on long wires, which repair_design sizes for slew only.
# Setup is repaired on the legal placement, and the changed cells are legalized again.
if {[info exists setup_repair] && $setup_repair} {
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap
  detailed_placement
}

optimize_mirroring
check_placement -verbose

global_connect
check_supplies

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------

report_design_area
utl::redirectFileBegin $reports/placed_cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd
report_vt_share $reports/placed_vt.rpt

write_db      $out_dir/placed.odb
write_def     $out_dir/placed.def
write_verilog $out_dir/placed.v
