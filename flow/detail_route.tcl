# ---------------------------------------------------------------------------
# detail_route.tcl  Fill, detailed routing and antenna check
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

set ::clock_tree_built 1
open_stage $out_dir/global_route.odb $::env(SDC)

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Fill and decap go in ahead of the router, which then keeps its wires clear of them
set fill_masters {}
foreach vt $vt_flavours {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -droute_end_iter $route_iterations -output_drc $reports/detail_route_drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so this check finds nothing by construction
check_antennas -report_file $reports/detail_route_antenna.rpt

write_db $out_dir/routed.odb
