# ---------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on routed wires
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

set ::clock_tree_built 1
open_stage $out_dir/cts.odb $::env(SDC)
check_constraints

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment

# The global router takes the top routing layer as blocked over a block that obstructs the layer below
# it, unless a layer above is in range. That layer is listed with no capacity, so that only the top
# layer opens over the blocks; detailed routing keeps to the top layer. The router then counts the top
# layer at less than half of its tracks, and over the blocks that layer carries only straight wires,
# so it is not derated.
if {[info exists route_ceiling_layer]} {
  set_routing_layers -signal $bottom_layer-$route_ceiling_layer -clock $clock_bottom_layer-$route_ceiling_layer
  set_global_routing_layer_adjustment $route_ceiling_layer 1.0
  set_global_routing_layer_adjustment $top_layer 0.0
}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/global_route_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route_initial

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Wires from the global route replace the placement estimates, so misses that
# appear here are repaired and the touched nets routed again. GRT_HOLD_REPAIR=0 leaves
# hold to the routed database: at the top, every hold buffer was routed again on its
# own, and the hold repair had not ended after 50 minutes.
set hold_repair [expr {[info exists ::env(GRT_HOLD_REPAIR)] ? $::env(GRT_HOLD_REPAIR) : 1}]
set misses 0
foreach corner {ss ff} {
  if {[sta::worst_slack -max -corner $corner] < 0 || ($hold_repair && [sta::worst_slack -min -corner $corner] < 0)} {
    set misses 1
  }
}
if {$misses} {
  global_route -start_incremental
  repair_design
  if {$hold_repair} {
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
  } else {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt
  check_placement -verbose
  global_connect
  check_supplies
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------

report_stage global_route
report_design_area

write_db $out_dir/global_route.odb
