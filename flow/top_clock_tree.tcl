# ---------------------------------------------------------------------------
# top_clock_tree.tcl  Designed clock trees of the top level
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

open_stage $out_dir/placed.odb $::env(SDC)

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Geometry procedures
# ---------------------------------------------------------------------------

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc box_centre {box} {
  lassign [box_um $box] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step && $step > 0} {
      set share [expr {$distance / $step}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# ---------------------------------------------------------------------------
# Floorplan by query
# ---------------------------------------------------------------------------

# The inner corner of the L, where the notch's north and west faces meet
set die_points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$polygon size]} {incr index} {
  set point [$polygon get $index]
  lappend die_points [list [to_um [$point getX]] [to_um [$point getY]]]
}
foreach axis {0 1} {
  set values {}
  foreach point $die_points {
    lappend values [lindex $point $axis]
  }
  set die_least($axis) [tcl::mathfunc::min {*}$values]
  set die_most($axis)  [tcl::mathfunc::max {*}$values]
}
foreach point $die_points {
  lassign $point x y
  if {$x > $die_least(0) && $x < $die_most(0) && $y > $die_least(1) && $y < $die_most(1)} {
    lassign $point notch_x notch_y
  }
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master && [regexp {u_lane(\d+)$} [$inst getName] -> lane]} {
    dict set lanes $lane $inst
  }
}

proc slot_box {column row} {
  dict for {lane slot} $::lane_slots {
    if {[lindex $slot 0] == $column && [lindex $slot 1] == $row} {
      return [box_um [[dict get $::lanes $lane] getBBox]]
    }
  }
}

# Row channel r lies below lane row r, column channel c west of lane column c
set row_channels {}
foreach row {1 2 3} {
  dict set row_channels $row [list [lindex [slot_box 0 [expr {$row - 1}]] 3] [lindex [slot_box 0 $row] 1]]
}
set column_channels {}
foreach column {1 2} {
  dict set column_channels $column [list [lindex [slot_box [expr {$column - 1}] 3] 2] [lindex [slot_box $column 3] 0]]
}

proc middle {range} {
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
}

# The pocket's free band under the upper rows, its margin along the west column and the gap along the
# notch's west face
set sram_top  0.0
set sram_west 1e9
set sram_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sram_top  [expr {max($sram_top, $y1)}]
  set sram_west [expr {min($sram_west, $x0)}]
  set sram_east [expr {max($sram_east, $x1)}]
}
set west_column_x [lindex [slot_box 0 0] 2]
set upper_row_y   [lindex [slot_box 1 2] 1]
set band_y        [expr {($sram_top + $upper_row_y) / 2}]
set margin_x      [expr {($west_column_x + $sram_west) / 2}]
set notch_face_x  [expr {($sram_east + $notch_x) / 2}]

# The area of the floorplan that a point stands in
proc area_of {point} {
  lassign $point x y
  if {$y < $::upper_row_y && $x >= $::west_column_x} {
    return [expr {$x < $::notch_x ? "pocket" : "strip"}]
  }
  dict for {row range} $::row_channels {
    if {$y >= [lindex $range 0] && $y < [lindex $range 1]} {
      return row$row
    }
  }
  dict for {column range} $::column_channels {
    if {$x >= [lindex $range 0] && $x < [lindex $range 1]} {
      return column$column
    }
  }
  return other
}

# Path from a start near the tap to a point: down the notch's west face and along the row channel for
# a point below the tap, along the pocket's band for a point under the upper rows, and up the nearest
# column channel for a point beyond them
proc route {start point} {
  global notch_y notch_face_x upper_row_y band_y column_channels
  lassign $start start_x start_y
  lassign $point x y
  if {$y < $notch_y && $x < $notch_face_x} {
    return [list $start [list $notch_face_x $start_y] [list $notch_face_x $y] $point]
  }
  if {$y < $upper_row_y} {
    return [list $start [list $start_x $y] $point]
  }
  set channel_x ""
  dict for {column range} $column_channels {
    set centre [middle $range]
    if {$channel_x eq "" || abs($centre - $x) < abs($channel_x - $x)} {
      set channel_x $centre
    }
  }
  return [list $start [list $start_x $band_y] [list $channel_x $band_y] [list $channel_x $y] $point]
}

# ---------------------------------------------------------------------------
# Netlist procedures
# ---------------------------------------------------------------------------

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at a point in um, on the site and row grid; detailed placement legalizes it
proc new_buffer {name master point} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set site [[[$::db findMaster $::tap_cell] getSite] getWidth]
  set row  [[[$::db findMaster $::tap_cell] getSite] getHeight]
  lassign $point x y
  $inst setLocation [expr {round($x * $::dbu / $site) * $site}] [expr {round($y * $::dbu / $row) * $row}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The output net of the clock multiplexer behind a clock port
proc clock_root_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set mux [$iterm getInst]
    if {[string match AO21x* [[$mux getMaster] getName]]} {
      replace_cell [$mux getName] $::clock_mux_cell
      return [[$mux findITerm Y] getNet]
    }
  }
  utl::error FLW 60 "no clock multiplexer behind $port"
}

proc sink_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centroid {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [box_centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}

# Removes a net that has lost its loads together with its driving buffer, and so on up the chain
proc remove_unloaded {name} {
  set net [$::block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    puts "removed [$driver getName], which drove [$net getName] alone"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# ---------------------------------------------------------------------------
# Arrival procedures
# ---------------------------------------------------------------------------

# Rising-edge clock arrival at a pin in ps, midway between early and late, as the port budgets count it
proc arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  utl::error FLW 61 "no clock arrives at $pin_name"
}

# Insertion inside the lane, midway between its shortest and longest tree path. The views carry
# core_clk's, and the lane's view stage writes scan_clk's, taken with scan_mode at 1, beside them.
proc lane_insertion {corner pin} {
  if {$pin eq "scan_clk"} {
    set handle [open $::lane_dir/rx_lane_${corner}_scan_clk.txt]
    set times [lindex [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(#|$)}] 0]
    close $handle
    if {[llength $times] != 2 || ![string is double -strict [lindex $times 0]] || ![string is double -strict [lindex $times 1]]} {
      utl::error FLW 64 "no scan_clk tree paths in $::lane_dir/rx_lane_${corner}_scan_clk.txt"
    }
    return [mean $times]
  }
  set handle [open $::lane_dir/rx_lane_$corner.lib]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp -start [string first $type $text $start] {values\("([0-9.]+)"\)} $text -> value
    lappend times $value
  }
  return [mean $times]
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Shift mode inside this functional session, for clock arrivals only: scan_mode at 1, so that every
# clock mux passes scan_clk, and scan_clk a propagated clock
proc enter_shift {} {
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
}

proc leave_shift {} {
  delete_clock [get_clocks scan_clk]
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_mode]
}

# ---------------------------------------------------------------------------
# Branch procedures
# ---------------------------------------------------------------------------

# A branch runs from a source net along a path: feed stages spaced evenly from the path's start, then
# a driver at its end for its sinks. The feed cell suits the run between stages at the least count,
# and added feeds slow the branch to its target arrival.
set branches {}

proc add_branch {name source points sinks kind} {
  set driver   [new_buffer ${name}_driver $::clock_stage_cell [lindex $points end]]
  set sink_net [new_net ${name}_sink]
  connect [$driver findITerm Y] $sink_net
  set names {}
  foreach iterm $sinks {
    connect $iterm $sink_net
    lappend names [sink_name $iterm]
  }
  set length [path_length $points]
  set least  [expr {max(0, int(ceil($length / $::clock_stage_spacing)) - 1)}]
  set run    [expr {$length / max(1, $least + 1)}]
  foreach {shortest master} $::clock_stage_cells {
    if {$run >= $shortest} break
  }
  dict set ::branches $name [dict create source $source points $points driver $driver sinks $names \
    kind $kind feeds {} least $least length $length master $master stage_delay $::clock_stage_delay]
  set_feeds $name $least
}

proc set_feeds {name count} {
  set branch [dict get $::branches $name]
  foreach inst [dict get $branch feeds] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set net   [dict get $branch source]
  set feeds {}
  for {set index 0} {$index < $count} {incr index} {
    set point [point_along [dict get $branch points] [expr {$index * [dict get $branch length] / $count}]]
    set inst  [new_buffer ${name}_feed$index [dict get $branch master] $point]
    connect [$inst findITerm A] $net
    set net [new_net ${name}_feed${index}_out]
    connect [$inst findITerm Y] $net
    lappend feeds $inst
  }
  connect [[dict get $branch driver] findITerm A] $net
  dict set ::branches $name feeds $feeds
}

# Arrival of a branch at its sinks: a lane's pin plus the lane's own insertion, or the sinks' mean.
# A scan_clk branch has an arrival only in shift mode.
proc branch_arrival {name corner} {
  set branch [dict get $::branches $name]
  if {[dict get $branch kind] eq "trunk"} {
    set latest 0.0
    dict for {other group} $::branches {
      if {[dict get $group source] eq [$::block findNet ${name}_sink]} {
        set latest [expr {max($latest, [branch_arrival $other $corner])}]
      }
    }
    return $latest
  }
  set times {}
  foreach pin [dict get $branch sinks] {
    lappend times [arrival $pin $corner]
  }
  set time [mean $times]
  switch [dict get $branch kind] {
    lane { set time [expr {$time + [lane_insertion $corner core_clk]}] }
    scan { set time [expr {$time + [lane_insertion $corner scan_clk]}] }
  }
  return $time
}

# Arrivals at the sinks of the top's register branches, flops and SRAMs
proc register_arrivals {corner} {
  set times {}
  dict for {name branch} $::branches {
    if {[dict get $branch kind] ne "registers"} continue
    foreach pin [dict get $branch sinks] {
      lappend times [arrival $pin $corner]
    }
  }
  return $times
}

# The arrival that balancing aims at: SS, or for a scan_clk branch the mean of SS and FF. Shift is
# timed for hold alone, at both corners, and the lane's own scan_clk path spreads more between them
# than the top's tree, so a scan_clk branch lands midway between its errors at the two corners.
proc balance_arrival {name} {
  if {[dict get $::branches $name kind] eq "scan"} {
    return [expr {([branch_arrival $name ss] + [branch_arrival $name ff]) / 2}]
  }
  return [branch_arrival $name ss]
}

# Feed counts by the measured delay of a stage on each branch, until no count changes
proc balance_feeds {targets} {
  set previous {}
  for {set round 0} {$round < 10} {incr round} {
    update_arrivals
    set changed 0
    dict for {name target} $targets {
      set branch  [dict get $::branches $name]
      set time    [balance_arrival $name]
      set count   [llength [dict get $branch feeds]]
      if {[dict exists $previous $name]} {
        lassign [dict get $previous $name] last_count last_time
        if {$count != $last_count && ($time - $last_time) / ($count - $last_count) > 2.0} {
          dict set ::branches $name stage_delay [expr {($time - $last_time) / ($count - $last_count)}]
        }
      }
      dict set previous $name [list $count $time]
      set extra [expr {int(round(($target - $time) / [dict get $::branches $name stage_delay]))}]
      set new   [expr {max([dict get $branch least], $count + $extra)}]
      if {$new != $count} {
        set_feeds $name $new
        set changed 1
      }
    }
    if {!$changed} break
  }
}

# The driver size that lands each branch nearest its target
proc balance_drivers {targets} {
  set best {}
  foreach master $::clock_driver_cells {
    dict for {name target} $targets {
      replace_cell [[dict get $::branches $name driver] getName] $master
    }
    update_arrivals
    dict for {name target} $targets {
      set miss [expr {abs([balance_arrival $name] - $target)}]
      if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $master $miss]
      }
    }
  }
  dict for {name target} $targets {
    replace_cell [[dict get $::branches $name driver] getName] [lindex [dict get $best $name] 0]
  }
}

# ---------------------------------------------------------------------------
# Clock roots and sinks
# ---------------------------------------------------------------------------

set_propagated_clock [all_clocks]

set core_root [clock_root_net core_clk]
set cfg_root  [clock_root_net cfg_clk]

set lane_pins {}
set sram_pins {}
set core_registers {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $lane_master} {
    regexp {u_lane(\d+)$} [[$iterm getInst] getName] -> lane
    dict set lane_pins $lane $iterm
  } elseif {[$master isBlock]} {
    dict lappend sram_pins [area_of [box_centre [$iterm getBBox]]] $iterm
  } else {
    dict lappend core_registers [area_of [box_centre [[$iterm getInst] getBBox]]] $iterm
  }
}
set cfg_registers {}
foreach iterm [$cfg_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend cfg_registers $iterm
  }
}

# ---------------------------------------------------------------------------
# Spine to the tap at the inner corner
# ---------------------------------------------------------------------------

set tap_point [list [expr {$notch_x - 2.0}] [expr {$notch_y + 2.0}]]
set tap       [new_buffer core_clock_tap $clock_tap_cell $tap_point]
set tap_net   [new_net core_clock_tap_out]
connect [$tap findITerm A] $core_root
connect [$tap findITerm Y] $tap_net

# ---------------------------------------------------------------------------
# Branches to the lane pins
# ---------------------------------------------------------------------------

# Each lane pin has a branch of its own from the tap, whose driver stands just off the pin
dict for {lane iterm} $lane_pins {
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  lassign [box_centre [[$iterm getInst] getBBox]] lane_x lane_y
  set escape [list $pin_x [expr {$pin_y + ($pin_y < $lane_y ? -2.0 : 2.0)}]]
  add_branch core_clock_lane$lane $tap_net [route $tap_point $escape] [list $iterm] lane
}

# ---------------------------------------------------------------------------
# Branches to the lanes' scan_clk pins
# ---------------------------------------------------------------------------

# In shift every lane register runs on the lane's scan_clk pin, through the lane's own clock mux, so
# each pin has a branch from the scan_clk port buffer routed like the lane's core_clk branch. The
# branches are balanced in shift mode once the core_clk tree stands.
set scan_port_net [[$block findBTerm scan_clk] getNet]
if {[llength [$scan_port_net getITerms]] != 1} {
  utl::error FLW 62 "scan_clk has no port buffer of its own"
}
set scan_buffer [[lindex [$scan_port_net getITerms] 0] getInst]
set scan_net    [[$scan_buffer findITerm Y] getNet]
set scan_start  [box_centre [$scan_buffer getBBox]]

set old_scan_nets {}
dict for {lane inst} $lanes {
  set iterm [$inst findITerm scan_clk]
  lappend old_scan_nets [[$iterm getNet] getName]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  lassign [box_centre [$inst getBBox]] lane_x lane_y
  set escape [list $pin_x [expr {$pin_y + ($pin_y < $lane_y ? -2.0 : 2.0)}]]
  add_branch scan_clock_lane$lane $scan_net [route $scan_start $escape] [list $iterm] scan
}

# Placement buffers left without loads
foreach name [lsort -unique $old_scan_nets] {
  remove_unloaded $name
}

# ---------------------------------------------------------------------------
# Register trees
# ---------------------------------------------------------------------------

# Every register group reaches the lanes' arrival only with some 150 ps more than its own branch and
# tree take, so that share is one trunk from the tap along the band, and the groups branch off its end
set trunk_point [list [expr {[lindex $tap_point 0] - $clock_trunk_run}] $band_y]
add_branch core_clock_trunk $tap_net [list $tap_point [list [lindex $tap_point 0] $band_y] $trunk_point] {} trunk
set trunk_net [$block findNet core_clock_trunk_sink]

# The top's registers are grouped by the area they stand in (pocket, strip, channels), each area cut
# into tiles of at most clock_group_span a side, and each group gets a tree of its own below a branch
# that ends at the group's centroid. One tree over the whole L spread its registers over 200 ps, and
# one an area over 50 ps where the registers crowd in one part of it.
proc tiles {iterms span} {
  set points {}
  foreach iterm $iterms {
    lappend points [box_centre [[$iterm getInst] getBBox]]
  }
  foreach axis {0 1} {
    set values {}
    foreach point $points {
      lappend values [lindex $point $axis]
    }
    set least($axis)  [tcl::mathfunc::min {*}$values]
    set extent($axis) [expr {[tcl::mathfunc::max {*}$values] - $least($axis) + 1e-3}]
    set count($axis)  [expr {int(ceil($extent($axis) / $span))}]
  }
  set groups {}
  foreach iterm $iterms point $points {
    set column [expr {int(([lindex $point 0] - $least(0)) / $extent(0) * $count(0))}]
    set row    [expr {int(([lindex $point 1] - $least(1)) / $extent(1) * $count(1))}]
    dict lappend groups ${column}_$row $iterm
  }
  return $groups
}

set tree_nets {}
dict for {area iterms} $core_registers {
  dict for {tile members} [tiles $iterms $clock_group_span] {
    set name core_clock_${area}_$tile
    add_branch $name $trunk_net [route $trunk_point [centroid $members]] $members registers
    lappend tree_nets ${name}_sink
  }
}

# The tree builder would put the SRAMs on a macro tree clocked well ahead of the registers. Instead
# each SRAM has a buffer of its own beside its clock pins (25 fF each), and those of one tile hang on
# a driver at their centroid, whose branch is balanced to the registers' arrival like every other group.
# The tiles are small because a driver's net runs over the SRAMs' obstructions: one net for all 16
# SRAMs took 81 fF of wire at global route and clocked the farthest SRAM 220 ps late at FF.
dict for {area iterms} $sram_pins {
  dict for {tile members} [tiles $iterms $clock_sram_group_span] {
    set name core_clock_sram_${area}_$tile
    add_branch $name $trunk_net [route $trunk_point [centroid $members]] $members registers
    set group_net [$block findNet ${name}_sink]
    set by_sram {}
    foreach iterm $members {
      dict lappend by_sram [[$iterm getInst] getName] $iterm
    }
    set index 0
    dict for {sram pins} $by_sram {
      set local [new_buffer ${name}_local$index $clock_sram_cell [centroid $pins]]
      set net   [new_net ${name}_local${index}_out]
      connect [$local findITerm A] $group_net
      connect [$local findITerm Y] $net
      foreach iterm $pins {
        connect $iterm $net
      }
      incr index
    }
  }
}

set cfg_point  [centroid $cfg_registers]
set cfg_source [box_centre [[[$cfg_root getFirstOutput] getInst] getBBox]]
add_branch cfg_clock_registers $cfg_root [list $cfg_source [list [lindex $cfg_point 0] [lindex $cfg_source 1]] \
  $cfg_point] $cfg_registers registers
lappend tree_nets cfg_clock_registers_sink

# The builder moves tree buffers that fall on an SRAM or a lane out to the channels, tens of um from
# their sinks, so they are left where they fall and legalized beside the macro instead
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  $clock_root_buffer \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -sink_clustering_size          $clock_cluster_size \
  -sink_clustering_max_diameter  $clock_cluster_diameter \
  -clk_nets  $tree_nets

# ---------------------------------------------------------------------------
# rclk branches beside the PHY buses
# ---------------------------------------------------------------------------

# Mean delay of a lane's PHY bus from the die pins to the lane's pins, midway between each bit's
# early and late path, with its least and most
proc bus_delay {lane corner} {
  set delays {}
  foreach port [get_ports "phy${lane}_data* phy${lane}_valid"] {
    set sides {}
    foreach side {max min} {
      set points [get_property [find_timing_paths -from $port -path_delay $side -corner $corner] points]
      lappend sides [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    lappend delays [mean $sides]
  }
  return [list [mean $delays] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

# Each rclk runs from its pin to the lane's pin beside its bus, with the bus's mean delay as its target:
# a west-column lane's straight across the west gap, any other's along the row channel of its pins,
# up the pocket's west margin, along the band and up the column channel west of the lane
set targets   {}
set bus_delays {}
dict for {lane inst} $lanes {
  set port  [$block findBTerm rclk$lane]
  set iterm [$inst findITerm rclk]
  set start [box_centre [$port getBBox]]
  set end   [box_centre [$iterm getBBox]]
  lassign $start x0 y0
  lassign $end x1 y1
  if {$x1 < $margin_x} {
    set points [list $start [list [expr {$x1 / 2}] $y0] [list [expr {$x1 / 2}] $y1] $end]
  } else {
    set channel_x 0.0
    dict for {column range} $column_channels {
      if {[middle $range] < $x1} {
        set channel_x [expr {max($channel_x, [middle $range])}]
      }
    }
    set points [list $start [list $margin_x $y0] [list $margin_x $band_y] [list $channel_x $band_y] \
                     [list $channel_x $y1] $end]
  }
  add_branch rclk${lane}_lane [$port getNet] $points [list $iterm] rclk
  dict set bus_delays $lane [bus_delay $lane ss]
  dict set targets rclk${lane}_lane [lindex [dict get $bus_delays $lane] 0]
}

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------

# The core_clk target is the arrival of the latest branch at its least feed count, and cfg_clk has the
# same. Every branch takes feed stages until it lands within half a stage of its target, then the
# driver size that lands nearest.
update_arrivals
set core_target 0.0
dict for {name branch} $branches {
  if {[dict get $branch kind] in {lane registers}} {
    set least [branch_arrival $name ss]
    puts [format "%-24s %2d feeds %8.1f ps at SS" $name [llength [dict get $branch feeds]] $least]
    set core_target [expr {max($core_target, $least)}]
  }
}
puts [format "%-24s %17.1f ps at SS" "tap output" [arrival core_clock_tap/Y ss]]
dict for {name branch} $branches {
  if {[dict get $branch kind] in {lane registers}} {
    dict set targets $name $core_target
  }
}
# cfg_clk has no path in common with core_clk, so the constraints' derates apply to its whole
# insertion, and the skew across the two clocks pairs cfg_clk's earliest register with core_clk's
# latest sink and the reverse. Routed and flat at SS with derates (run 34, with a lag of 10 ps here),
# core_clk's sinks spread from 396.6 ps early to 503.6 ps late (a gearbox register) and cfg_clk's
# from 403.5 to 472.2 ps: 100.1 ps of skew from core_clk's latest to cfg_clk's earliest against the
# 100 ps limit, and 75.6 ps the other way. A lag 12 ps longer moves both pairs to about 88 ps. The
# register port's budgets count from a register at cfg_clk's mean arrival and move with it; the
# cycle paths between the two clocks had at least 14 ps of hold slack at FF, where the move is
# about 7 ps.
set cfg_clock_lag 22.0
dict set targets cfg_clock_registers [expr {$core_target + $cfg_clock_lag}]
puts [format "core_clk target arrival at SS %.1f ps, cfg_clk %.1f ps" $core_target \
  [dict get $targets cfg_clock_registers]]

# The output register (out_data, out_first, out_error and out_valid) captures out_ready, whose 400 ps
# outside share counts from the registers' mean arrival at the slow derate while the capture takes the
# fast one. Its registers stand in the channel below the north pins and their select logic in the strip
# below lane 4, so the path crosses the lane. Run 48 missed setup on 271 of them by up to 52 ps after
# the global route stage's repair and by 73 ps after the repair stage; run 45, where the same paths
# passed by 13 ps, clocked them 69 ps before the outside share's reference. A branch whose sinks are
# mostly output registers aims this much later. They stay among the lanes' late registers, so the
# skew across the hierarchy keeps its extremes. In run 48 at the global route their launch paths had
# 200 ps to spare (at the out_ ports) and their capture paths 42 ps of hold at FF.
set out_register_lag 25.0
dict for {name branch} $branches {
  if {[dict get $branch kind] ne "registers"} continue
  set outputs 0
  foreach pin [dict get $branch sinks] {
    if {[regexp {^(out_data\[\d+\]|out_first|out_error|out_valid)_reg/CLK$} [string map {\\ {}} $pin]]} {
      incr outputs
    }
  }
  if {2 * $outputs > [llength [dict get $branch sinks]]} {
    dict set targets $name [expr {$core_target + $out_register_lag}]
    puts [format "%-24s %d of %d sinks in the output register, target %.1f ps" $name $outputs \
      [llength [dict get $branch sinks]] [dict get $targets $name]]
  }
}

# The trunk first, until its latest group arrives on target, then every branch on its own
balance_feeds [dict create core_clock_trunk $core_target]
balance_feeds $targets
detailed_placement
balance_feeds $targets
detailed_placement
balance_drivers $targets

# ---------------------------------------------------------------------------
# Balance in shift mode
# ---------------------------------------------------------------------------

# In shift the top's registers see scan_clk through the top's clock mux and the core_clk tree, and
# every scan_clk branch lands its lane's registers on their mean arrival. The branches' first stages
# load the port buffer's net, so the target is measured again after the first round.
proc scan_clock_targets {} {
  set target [expr {([mean [register_arrivals ss]] + [mean [register_arrivals ff]]) / 2}]
  set targets {}
  dict for {name branch} $::branches {
    if {[dict get $branch kind] eq "scan"} {
      puts [format "%-24s %2d feeds %8.1f ps at SS %8.1f ps at FF" $name [llength [dict get $branch feeds]] \
        [branch_arrival $name ss] [branch_arrival $name ff]]
      dict set targets $name $target
    }
  }
  puts [format "scan_clk target arrival, mean of SS and FF, %.1f ps" $target]
  return $targets
}

enter_shift
update_arrivals
balance_feeds [scan_clock_targets]
detailed_placement
update_arrivals
set scan_targets [scan_clock_targets]
balance_feeds $scan_targets
detailed_placement
balance_drivers $scan_targets
leave_shift

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose

global_connect
check_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# scan_clk branches and the top's registers in shift, then the rest in functional mode
enter_shift
update_arrivals
set shift_arrivals {}
set shift_registers {}
foreach corner {ss ff} {
  dict for {name branch} $branches {
    if {[dict get $branch kind] eq "scan"} {
      dict set shift_arrivals $name $corner [branch_arrival $name $corner]
    }
  }
  dict set shift_registers $corner [register_arrivals $corner]
}
leave_shift
update_arrivals

set handle [open $reports/clock_tree_branches.rpt w]
puts $handle [format "%-24s %-9s %6s %6s %-20s %-20s %9s %9s %9s" \
  branch kind sinks "run um" feed driver "SS (ps)" target "FF (ps)"]
dict for {name branch} $branches {
  if {[dict get $branch kind] eq "scan"} {
    set slow   [dict get $shift_arrivals $name ss]
    set fast   [dict get $shift_arrivals $name ff]
    set target [mean [dict get $shift_registers ss]]
  } else {
    set slow   [branch_arrival $name ss]
    set fast   [branch_arrival $name ff]
    set target [expr {[dict exists $targets $name] ? [dict get $targets $name] : $core_target}]
  }
  puts $handle [format "%-24s %-9s %6d %6.1f %2d %-17s %-20s %9.1f %9.1f %9.1f" $name [dict get $branch kind] \
    [llength [dict get $branch sinks]] [dict get $branch length] [llength [dict get $branch feeds]] \
    [dict get $branch master] [[[dict get $branch driver] getMaster] getName] $slow $target $fast]
}
puts $handle ""
puts $handle [format "scan branches in shift mode, where the top's registers arrive at %.1f ps at SS and %.1f ps at FF" \
  [mean [dict get $shift_registers ss]] [mean [dict get $shift_registers ff]]]
puts $handle [format "scan_clk insertion inside the lane %.1f ps at SS and %.1f ps at FF, core_clk %.1f ps and %.1f ps" \
  [lane_insertion ss scan_clk] [lane_insertion ff scan_clk] [lane_insertion ss core_clk] [lane_insertion ff core_clk]]
puts $handle ""
puts $handle [format "%-6s %12s %12s %12s" lane "bus mean" "bus least" "bus most"]
dict for {lane delays} $bus_delays {
  puts $handle [format "%-6s %12.1f %12.1f %12.1f" $lane {*}$delays]
}
close $handle
puts [exec cat $reports/clock_tree_branches.rpt]

# Arrival of every core_clk sink group at its registers: a lane at its pin plus its own insertion,
# an SRAM at its clock pin
proc group_line {handle group corner times} {
  set least [tcl::mathfunc::min {*}$times]
  set most  [tcl::mathfunc::max {*}$times]
  puts $handle [format "%-22s %-4s %6d %9.1f %9.1f %9.1f %9.1f" $group $corner [llength $times] \
    $least [mean $times] $most [expr {$most - $least}]]
}

set handle [open $reports/clock_tree_sinks.rpt w]
puts $handle [format "%-22s %-4s %6s %9s %9s %9s %9s" group corner sinks "min (ps)" "mean (ps)" "max (ps)" spread]
foreach corner {ss ff} {
  set all {}
  dict for {name branch} $branches {
    if {[dict get $branch kind] ne "registers"} continue
    set times {}
    foreach pin [dict get $branch sinks] {
      lappend times [arrival $pin $corner]
    }
    group_line $handle $name $corner $times
    lappend all {*}$times
  }
  set times {}
  set inside [lane_insertion $corner core_clk]
  dict for {lane iterm} $lane_pins {
    lappend times [expr {[arrival [sink_name $iterm] $corner] + $inside}]
  }
  group_line $handle "lane registers" $corner $times
  lappend all {*}$times
  group_line $handle "every core_clk sink" $corner $all
  puts $handle ""
}

# The same in shift mode, where scan_clk reaches the lanes' registers through their scan_clk pins
puts $handle "shift mode"
foreach corner {ss ff} {
  set times {}
  dict for {name branch} $branches {
    if {[dict get $branch kind] eq "scan"} {
      lappend times [dict get $shift_arrivals $name $corner]
    }
  }
  group_line $handle "top registers" $corner [dict get $shift_registers $corner]
  group_line $handle "lane registers" $corner $times
  group_line $handle "every scan_clk sink" $corner [concat [dict get $shift_registers $corner] $times]
  puts $handle ""
}
close $handle
puts [exec cat $reports/clock_tree_sinks.rpt]

# ---------------------------------------------------------------------------
# Held inputs
# ---------------------------------------------------------------------------

# repair_design passes over a net under case analysis, so scan_mode's port buffer drove the eight
# lanes' pins alone (0.75 ns of slew at SS). The case analysis is lifted for one more repair, which
# buffers that net; the next stage reads the constraints again.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_design_area
utl::redirectFileBegin $reports/clock_tree_cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd

write_db $out_dir/clock_tree.odb
