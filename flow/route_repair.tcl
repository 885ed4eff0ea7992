# ---------------------------------------------------------------------------
# route_repair.tcl  Last slew misses and router violations on the repaired routed database
# ---------------------------------------------------------------------------

# The repair stage's whole-die route leaves a few router violations, and its own extraction cannot
# see the slew of nets that that route lays anew. This stage sizes up the drivers of the pins that an
# extraction of the repaired database finds over the slew or capacitance limit, and routes again only
# the nets of those cells and of the router's violations, over the wires of all other nets. It runs
# with the detailed route's corners and constraints (STAGE=detail_route), as the repair stage does.

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

# The repair stage's procedures without its rounds: of eco.tcl, only the complete commands that
# define a procedure are evaluated
proc source_procedures {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set command ""
  set count 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  if {$count == 0} {
    error "$file defines no procedure"
  }
}
source_procedures $::env(FLOW_DIR)/eco.tcl

set ::clock_tree_built 1
open_stage $out_dir/eco.odb $::env(SDC)
check_constraints

# Global routing keeps the repair stage's layers and ceiling, so that the guides of moved pins match
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment
if {[info exists route_ceiling_layer]} {
  set_routing_layers -signal $bottom_layer-$route_ceiling_layer -clock $clock_bottom_layer-$route_ceiling_layer
  set_global_routing_layer_adjustment $route_ceiling_layer 1.0
  set_global_routing_layer_adjustment $top_layer 0.0
}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set fill_masters {}
foreach vt $vt_flavours {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}

# Nets named in the router's report of the repair stage. A violation between cells or obstructions
# alone names no net and is printed.
proc violation_nets {report} {
  if {![file readable $report]} {
    error "the router's report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach line [split $text \n] {
    if {![string match "*srcs:*" $line]} continue
    set names [regexp -all -inline {net:(\S+)} $line]
    if {[llength $names] == 0} {
      puts "ROUTE REPAIR: a violation names no net: [string trim $line]"
    }
    foreach {match name} $names {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}

extract_routed $out_dir/route_repair_extract.spef
report_stage route_repair_initial

set block [ord::get_db_block]
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
set sized [upsize_limit_drivers]
puts "ROUTE REPAIR: $sized drivers sized up"
set locked [lock_cells $masters]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr changed
  destroy_wire [$block findNet $name]
}
global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt

set violated 0
foreach name [violation_nets $reports/eco_1_drc.rpt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "the router's report names the net $name, which the database lacks"
  }
  if {[$net isSpecial]} continue
  incr violated [destroy_wire $net]
}
puts "ROUTE REPAIR: $changed nets with new or moved pins and $violated nets of router violations lose their wires"

filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

# Detailed routing keeps to the top signal layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
route_in_detail repair

extract_routed $out_dir/route_repair_extract.spef
report_stage route_repair
puts "ROUTE REPAIR: [set misses [timing_misses]; expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"
check_antennas -report_file $reports/route_repair_antenna.rpt
file delete $out_dir/route_repair_extract.spef
write_db $out_dir/route_repair.odb
