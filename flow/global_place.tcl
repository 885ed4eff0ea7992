# ---------------------------------------------------------------------------
# global_place.tcl  Port buffers and timing-driven global placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

open_stage $out_dir/pdn.odb $::env(SDC)

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Entry checks
# ---------------------------------------------------------------------------

check_constraints
check_supplies
check_macros

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Synthesis buffers are dropped, so that repair buffers the placed nets instead
remove_buffers

buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $held_inputs {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_buffer
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

global_connect
estimate_parasitics -placement
report_clock_slack ss $reports/global_place_slack.rpt
report_design_area

check_supplies
write_db $out_dir/global_place.odb
