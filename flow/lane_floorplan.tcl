# ---------------------------------------------------------------------------
# lane_floorplan.tcl  Lane outline, rows, taps and pins
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $out_dir/synth.v
link_design $design
source $platform_dir/setRC.tcl
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline and projected utilization
# ---------------------------------------------------------------------------

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set scan_area [master_area [[ord::get_db] findMaster $scan_flop]]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

# The outline is fixed by the top's floorplan, so the synthesized area is only held against it.
# Scan flops replace the plain ones after this stage, so their extra area is counted now.
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set projected  [expr {($cell_area + $scan_growth) * $area_growth / ($core_width * $core_height)}]

utl::report [format "cell area %.1f um2, %d flops, scan growth %.1f um2" $cell_area $flops $scan_growth]
utl::report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
utl::report [format "utilization at freeze %.1f%%" [expr {100 * $projected}]]
if {abs($projected - $utilization) > $utilization_window} {
  utl::warn FLW 11 [format "utilization at freeze %.1f%% is off the planned %.0f%%" \
    [expr {100 * $projected}] [expr {100 * $utilization}]]
}

initialize_floorplan \
  -site      $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Ties and taps
# ---------------------------------------------------------------------------

repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]

tapcell \
  -distance        $tap_distance \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Spreads a list of ports evenly over a stretch of the west or south edge,
# centred on the pin layer's tracks
proc place_edge_pins {ports edge layer from to} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "west"} {
    set origin [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
    set pitch  [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
  } else {
    set origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
    set pitch  [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  }
  set count [llength $ports]
  set step  [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set position [expr {$from + ($index + 0.5) * $step}]
    set position [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    if {$edge eq "west"} {
      place_pin -pin_name $port -layer $layer -location [list 0 $position] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $position 0] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    }
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# PHY group on the west edge, with rclk in the middle of its bus
set phy_data  [port_names phy_data*]
set west_pins [concat [lrange $phy_data 0 15] {phy_valid rclk phy_rst_n} [lrange $phy_data 16 end]]
set west_from [expr {$die_height * 0.2}]
set west_to   [expr {$die_height * 0.8}]
place_edge_pins $west_pins west $west_pin_layer $west_from $west_to

# Core side on the south edge, west to east: scan, clock and reset, control and status, decoded words
set scan_pins    [concat {scan_clk scan_mode scan_en} [port_names scan_in*] [port_names scan_out*]]
set core_pins    {core_rst_n core_clk}
set control_pins [concat [port_names ctl_*] [port_names stat_*]]
set decoded_pins [concat {dec_valid dec_last dec_fail} [port_names dec_data*]]

set south_start [expr {$core_margin + 1.0}]
set south_end   [expr {$die_width - $core_margin - 1.0}]
set south_span  [expr {$south_end - $south_start}]
place_edge_pins $scan_pins    south $south_pin_layer $south_start [expr {$south_start + 0.15 * $south_span}]
place_edge_pins $core_pins    south $south_pin_layer [expr {$south_start + 0.15 * $south_span}] [expr {$south_start + 0.25 * $south_span}]
place_edge_pins $control_pins south $south_pin_layer [expr {$south_start + 0.25 * $south_span}] [expr {$south_start + 0.45 * $south_span}]
place_edge_pins $decoded_pins south $south_pin_layer [expr {$south_start + 0.45 * $south_span}] $south_end

# ---------------------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 10 "port [$bterm getName] has no pin"
  }
}

report_design_area
write_db $out_dir/floorplan.odb
