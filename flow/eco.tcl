# ---------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database, in rounds
# ---------------------------------------------------------------------------

# The stage runs with the detailed route's corners and constraints (STAGE=detail_route), so that
# scan_en is free and the chain links are timed. The detailed router of a new session goes over the
# whole die again, so a round takes about as long as the first detailed route.

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

set ::clock_tree_built 1
open_stage $out_dir/routed.odb $::env(SDC)
check_constraints

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment
if {[info exists route_ceiling_layer]} {
  set_routing_layers -signal $bottom_layer-$route_ceiling_layer -clock $clock_bottom_layer-$route_ceiling_layer
  set_global_routing_layer_adjustment $route_ceiling_layer 1.0
  set_global_routing_layer_adjustment $top_layer 0.0
}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set eco_log    $out_dir/logs/eco.log
set eco_rounds 2

set fill_masters {}
foreach vt $vt_flavours {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, which the next detailed route would then count as
# violations, so a session of its own extracts a copy of the database. The kit has one set of
# extraction rules, read once for each corner.
proc extract_routed {spef} {
  set copy [file rootname $spef].odb
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_RULES=$::platform_dir/rcx_patterns.rules EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads $::env(THREADS) -log $::out_dir/logs/eco_extract.log \
    $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  file delete $copy
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# A miss is a negative setup slack at SS or hold slack at FF, or a slew or capacitance limit
proc timing_misses {} {
  set misses {}
  if {[sta::worst_slack -max -corner ss] < 0} {
    lappend misses "setup [format %.1f [expr {[sta::worst_slack -max -corner ss]}]]"
  }
  if {[sta::worst_slack -min -corner ff] < 0} {
    lappend misses "hold [format %.1f [expr {[sta::worst_slack -min -corner ff]}]]"
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$limits > 0} {
    lappend misses "$limits slew or capacitance limits"
  }
  return $misses
}

# Pins of each signal net, with each pin's cell, master, place and orientation
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# Cells that were placed before the repair keep their place, unless the repair gave them a new master
proc lock_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

# Detailed routing. A pin that has lost its access point stops the router (DRT-1231); its cell's nets
# then lose their wires and the router runs again.
proc route_in_detail {round} {
  global eco_log reports route_iterations
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set mark [file size $eco_log]
    if {![catch {detailed_route -droute_end_iter $route_iterations \
                   -output_drc $reports/eco_${round}_drc.rpt -verbose 1} message]} {
      return
    }
    set handle [open $eco_log]
    seek $handle $mark
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "detailed routing stopped: $message"
    }
    set block [ord::get_db_block]
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed routing stopped on $pin, which names no cell"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          destroy_wire $net
        }
      }
      puts "ECO round $round: wires of [$inst getName] removed after DRT-1231 on $pin"
    }
  }
  error "detailed routing stopped three times on pins without access"
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

extract_routed $out_dir/eco_extract.spef
report_stage eco_initial
set misses [timing_misses]
puts "ECO before round 1: [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"

for {set round 1} {$round <= $eco_rounds && [llength $misses] > 0} {incr round} {
  set block [ord::get_db_block]
  set before [net_signatures]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design
  }
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100

  set locked [lock_cells $masters]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved are routed again. The repair already removes the wires of the
  # nets that it edits; those that only the legalizer touched lose theirs here.
  set after [net_signatures]
  set changed 0
  set removed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    incr changed
    incr removed [destroy_wire [$block findNet $name]]
  }
  set added [expr {[dict size $after] - [dict size $before]}]
  puts "ECO round $round: $changed nets with new or moved pins, $added of them new, $removed wires removed here"
  global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt

  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  check_supplies
  route_in_detail $round

  extract_routed $out_dir/eco_extract.spef
  report_stage eco_$round
  set misses [timing_misses]
  puts "ECO after round $round: [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"
}

# Misses that remain are left to the sign-off run and its records
check_antennas -report_file $reports/eco_antenna.rpt
file delete $out_dir/eco_extract.spef
write_db $out_dir/eco.odb
