# ---------------------------------------------------------------------------
# scan_replace.tcl  Scan flops in place of the plain flops
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

open_stage $::env(SOURCE_DB) $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc cell_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc block_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set area [expr {$area + [cell_area [$inst getMaster]]}]
  }
  return $area
}

# ---------------------------------------------------------------------------
# Flops to replace
# ---------------------------------------------------------------------------

# The reset synchronizers (DFFASRHQN) stay out of the chains: no ASAP7 scan flop has an
# asynchronous set, and their asynchronous assertion is part of the reset scheme.
set flops    {}
set excluded {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } elseif {[string match DFFASRHQN* $name]} {
    lappend excluded [$inst getName]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    utl::error FLW 30 "[$inst getName] is a $name, which has no scan twin here"
  }
}

# ---------------------------------------------------------------------------
# Replacement
# ---------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set area_before [block_area]

# SDFH keeps the pins D, CLK and QN of DFFHQN with the same function. Until the chains are
# stitched after global placement, each SI reads its own QN, which loads the QN nets as the
# chains will and leaves no SI endpoint untimed.
foreach flop $flops {
  lassign $flop inst scan_name
  set name        [$inst getName]
  set scan_master [$db findMaster $scan_name]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 31 "$name/$pin is unconnected"
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
}

set area_after [block_area]

# ---------------------------------------------------------------------------
# Report and database
# ---------------------------------------------------------------------------

set handle [open $reports/scan_replace.rpt w]
puts $handle [format "%-28s %10d" "flops replaced" [llength $flops]]
puts $handle [format "%-28s %10d" "reset synchronizer flops" [llength $excluded]]
puts $handle [format "%-28s %10.1f um2" "cell area before" $area_before]
puts $handle [format "%-28s %10.1f um2" "cell area after" $area_after]
puts $handle [format "%-28s %10.1f %%" "growth" [expr {100.0 * ($area_after / $area_before - 1.0)}]]
foreach name [lsort $excluded] {
  puts $handle [format "%-28s %s" "left out" $name]
}
close $handle
puts [exec cat $reports/scan_replace.rpt]

write_db $out_dir/floorplan.odb
