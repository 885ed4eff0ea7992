# ---------------------------------------------------------------------------
# clock_repair.tcl  Setup and hold repair on the built tree
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

# The SDC now propagates the clocks and counts port budgets from the tree's mean arrival
set ::clock_tree_built 1
open_stage $out_dir/clock_tree.odb $::env(SDC)
check_constraints

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

estimate_parasitics -placement
report_stage clock_tree

# ---------------------------------------------------------------------------
# Repair at SS and FF
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_stage clock_repair
report_design_area
report_vt_share $reports/clock_repair_vt.rpt

write_db $out_dir/cts.odb
