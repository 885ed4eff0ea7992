# ---------------------------------------------------------------------------
# top_pdn.tcl  Top power grid, rails to the M8 and M9 mesh
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

open_stage $out_dir/floorplan.odb $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Rows the grid cannot reach
# ---------------------------------------------------------------------------

# Rails half outside the die lose their vias, and the notch face loses its rail entirely. Rows therefore
# stay clear of each horizontal face of the outline by the keep-out and the depth of that face's pins on
# the layers of the rail vias (M5 and below).
set via_top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set faces {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 1} {$index < [$points size]} {incr index} {
  set from [$points get [expr {$index - 1}]]
  set to   [$points get $index]
  if {[$from getY] != [$to getY]} continue
  set y    [$from getY]
  set low  [expr {min([$from getX], [$to getX])}]
  set high [expr {max([$from getX], [$to getX])}]
  set depth 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $via_top_level} continue
        if {([$box yMin] == $y || [$box yMax] == $y) && [$box xMin] >= $low && [$box xMax] <= $high} {
          set depth [expr {max($depth, [$box yMax] - [$box yMin])}]
        }
      }
    }
  }
  lappend faces [list $y $low $high [expr {$depth + round($rail_via_keepout * $dbu)}]]
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}

# Reason a row piece is dropped, or nothing. A rail that runs within the keep-out along a block gets
# its current only from both ends of that stretch, so a stretch longer than the feed span loses the row.
proc unreachable_reason {row faces blocks keepout span} {
  set box [$row getBBox]
  foreach rail [list [$box yMin] [$box yMax]] {
    foreach face $faces {
      lassign $face y low high margin
      if {[$box xMin] < $high && [$box xMax] > $low && abs($rail - $y) < $margin} {
        return "rail at the outline"
      }
    }
    set covered {}
    foreach other $blocks {
      if {[$other xMin] >= [$box xMax] || [$other xMax] <= [$box xMin]} continue
      if {abs($rail - [$other yMin]) < $keepout || abs($rail - [$other yMax]) < $keepout} {
        lappend covered [list [expr {max([$other xMin], [$box xMin])}] [expr {min([$other xMax], [$box xMax])}]]
      }
    }
    set start -1
    set reach -1
    foreach stretch [lsort -integer -index 0 $covered] {
      lassign $stretch low high
      if {$low > $reach} {
        set start $low
      }
      set reach [expr {max($reach, $high)}]
      if {$reach - $start > $span || ($start <= [$box xMin] && $reach >= [$box xMax])} {
        return "rail beside a block"
      }
    }
  }
  return ""
}

set dropped    {}
set dropped_at {}
foreach row [$block getRows] {
  set reason [unreachable_reason $row $faces $blocks [expr {round($rail_via_keepout * $dbu)}] \
    [expr {round($rail_feed_span * $dbu)}]]
  if {$reason ne ""} {
    lappend dropped [list $row [$row getBBox] $reason]
  }
}

# Taps in a dropped row go with it: the wells they tie are tied again in the neighbouring rows
set handle [open $reports/pdn_rows.rpt w]
foreach entry $dropped {
  lassign $entry row box reason
  puts $handle [format "%-20s %9.3f %9.3f %9.3f %9.3f" $reason [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  dict lappend dropped_at [$box yMin] [list [$box xMin] [$box xMax]]
  odb::dbRow_destroy $row
}
close $handle

set tap_master [[ord::get_db] findMaster $tap_cell]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master || ![dict exists $dropped_at [[$inst getBBox] yMin]]} continue
  foreach span [dict get $dropped_at [[$inst getBBox] yMin]] {
    if {[[$inst getBBox] xMin] >= [lindex $span 0] && [[$inst getBBox] xMax] <= [lindex $span 1]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "[llength $dropped] row pieces dropped, listed in $reports/pdn_rows.rpt"

# ---------------------------------------------------------------------------
# Grid over the top's own rows
# ---------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_space -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_space -pitch $m6_strap_pitch \
  -offset [expr {$m6_strap_pitch / 2}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# ---------------------------------------------------------------------------
# Mesh
# ---------------------------------------------------------------------------

# M6 and M8 run parallel, so narrow M7 straps carry the stacks between them. Without M7, pdngen
# finds every M6 strap beside an M8 strap of the other net unconnected and stops (PDN-0179).
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_space -pitch $m7_strap_pitch \
  -offset [expr {$m7_strap_pitch / 2}]

# An M8 strap that crosses a horizontal face of the outline is cut down to a sliver, so the pattern
# is shifted to keep the faces as far from the strap edges as it can
set m8_offset    0
set m8_clearance -1
for {set step 0} {$step < round($m8_strap_pitch / 0.01)} {incr step} {
  set offset    [expr {$step * 0.01}]
  set clearance $m8_strap_pitch
  foreach face $faces {
    foreach centre [list $offset [expr {$offset + $m8_strap_width + $mesh_strap_space}]] {
      set distance [expr {fmod([lindex $face 0] / double($dbu) - $centre + 10 * $m8_strap_pitch, $m8_strap_pitch)}]
      set distance [expr {min($distance, $m8_strap_pitch - $distance) - $m8_strap_width / 2}]
      set clearance [expr {min($clearance, $distance)}]
    }
  }
  if {$clearance > $m8_clearance} {
    set m8_offset    $offset
    set m8_clearance $clearance
  }
}
puts [format "M8 offset %.2f um, %.2f um between the outline's faces and the nearest strap" $m8_offset $m8_clearance]
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $mesh_strap_space -pitch $m8_strap_pitch \
  -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $mesh_strap_space -pitch $m9_strap_pitch \
  -offset [expr {$m9_strap_pitch / 2}]

add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The drop analysis needs resistances on M8 and M9, which the kit leaves out (PSM-0021)
set_layer_rc -layer M8 -resistance $mesh_resistance
set_layer_rc -layer M9 -resistance $mesh_resistance

# ---------------------------------------------------------------------------
# Lanes and SRAMs
# ---------------------------------------------------------------------------

# The drop analysis feeds a macro's current into the centre of each supply pin shape, so an M7 pair
# straddles that centre on every lane and SRAM. Otherwise a lane's current runs along its M6 pins
# to the nearest strap.
proc centred_offset {master_name pitch width space} {
  global dbu
  set master [[ord::get_db] findMaster $master_name]
  set box    [lindex [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry] 0]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  return [expr {fmod($centre - ($width + $space) / 2, $pitch)}]
}

define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_boundary -halo {0 0 0 0}

add_pdn_stripe -grid lanes -layer M7 -width $m7_strap_width -spacing $m7_strap_space -pitch $m7_strap_pitch \
  -offset [centred_offset $lane_master $m7_strap_pitch $m7_strap_width $m7_strap_space]

add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid lanes -layers {M7 M8}

# M5 pairs stand on the SRAMs' M4 supply bars, where the drop analysis feeds the current, and M7
# straps over each SRAM reach the mesh through the SRAM's own M6 straps or the core's. The analysis adds
# the specified power to each SRAM's Liberty power, about 8 mW for a deskew SRAM and 7 mW for a bank.
dict for {master grid} $sram_grids {
  lassign $grid m5_width m5_space m5_pitch m6_pitch
  define_pdn_grid -name $master -macro -cells $master -grid_over_boundary -halo {0 0 0 0}

  add_pdn_stripe -grid $master -layer M5 -width $m5_width -spacing $m5_space -pitch $m5_pitch \
    -offset [centred_offset $master $m5_pitch $m5_width $m5_space]
  if {$m6_pitch > 0} {
    add_pdn_stripe -grid $master -layer M6 -width $m6_strap_width -spacing $m6_strap_space -pitch $m6_pitch \
      -offset [expr {$m6_pitch / 2}]
  }
  add_pdn_stripe -grid $master -layer M7 -width $m7_strap_width -spacing $m7_strap_space -pitch $sram_m7_pitch \
    -offset [centred_offset $master $sram_m7_pitch $m7_strap_width $m7_strap_space]

  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid $master -layers {M7 M8}
}

pdngen

# ---------------------------------------------------------------------------
# Bump feed points
# ---------------------------------------------------------------------------

# Micro-bumps stand on a square grid centred on pairs of M9 straps, with VDD and VSS alternating as
# on a chessboard. A bump feeds its own net's M9 strap along its pad.
set bump_step  [expr {round($bump_pitch * $dbu)}]
set bump_size  [expr {round($bump_pad * $dbu)}]
set stride     [expr {round($bump_pitch / $m9_strap_pitch)}]

# M9 straps of a net as {x centre, bottom, top}, in database units like the rest of this section
proc mesh_straps {net} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $straps]
}

proc inside_die {x y} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set inside 0
  for {set index 1} {$index < [$points size]} {incr index} {
    set from [$points get [expr {$index - 1}]]
    set to   [$points get $index]
    if {([$from getY] > $y) != ([$to getY] > $y) &&
        $x < [$from getX] + double($y - [$from getY]) * ([$to getX] - [$from getX]) / ([$to getY] - [$from getY])} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set straps      [dict create VDD [mesh_straps VDD] VSS [mesh_straps VSS]]
set pair_offset [expr {round(($m9_strap_width + $mesh_strap_space) * $dbu)}]
set pairs {}
foreach strap [dict get $straps VSS] {
  set x [lindex $strap 0]
  if {[lsearch -integer -index 0 [dict get $straps VDD] [expr {$x + $pair_offset}]] >= 0 &&
      [lsearch -exact $pairs [expr {$x + $pair_offset / 2}]] < 0} {
    lappend pairs [expr {$x + $pair_offset / 2}]
  }
}

# The bump columns start at the M9 pair that the phase names
set die_height [[$block getDieArea] dy]
set columns    {}
for {set index $bump_phase} {$index < [llength $pairs]} {incr index $stride} {
  lappend columns [lindex $pairs $index]
}
set bump_rows [expr {($die_height - $bump_size) / $bump_step + 1}]
set first_row [expr {($die_height - ($bump_rows - 1) * $bump_step) / 2}]

# Feed points lie on the strap, a strap width apart along the pad, for every pad inside the die
set width  [expr {round($m9_strap_width * $dbu)}]
set along  [expr {$bump_size / $width}]
set half   [expr {$bump_size / 2}]
set feeds  [dict create VDD {} VSS {}]
set bumps  [dict create VDD 0 VSS 0]
for {set column 0} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x   [lindex $columns $column]
    set y   [expr {$first_row + $row * $bump_step}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set inside 1
    foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
      set inside [expr {$inside && [inside_die [expr {$x + $dx * $half}] [expr {$y + $dy * $half}]]}]
    }
    if {!$inside} continue
    set strap_x [expr {$x + ($net eq "VDD" ? 1 : -1) * $pair_offset / 2}]
    set points {}
    for {set index 0} {$index < $along} {incr index} {
      set point_y [expr {$y - ($along - 1) * $width / 2 + $index * $width}]
      foreach strap [dict get $straps $net] {
        lassign $strap centre bottom top
        if {$centre == $strap_x && $point_y >= $bottom && $point_y <= $top} {
          lappend points [list $strap_x $point_y]
          break
        }
      }
    }
    if {[llength $points] > 0} {
      dict lappend feeds $net {*}$points
      dict incr bumps $net
    }
  }
}

# The points are written as signoff's power.sources
set handle [open $reports/power_sources.toml w]
puts $handle [format "# %d VDD and %d VSS bumps, %.1f um pitch, %.1f um pads" \
  [dict get $bumps VDD] [dict get $bumps VSS] $bump_pitch $bump_pad]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set entries {}
  foreach point [dict get $feeds $net] {
    lassign $point x y
    lappend entries [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts $handle "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
}
close $handle
puts [format "feed points: %d VDD bumps, %d VSS bumps, in %s" [dict get $bumps VDD] [dict get $bumps VSS] \
  $reports/power_sources.toml]

# ---------------------------------------------------------------------------
# North gap
# ---------------------------------------------------------------------------

# The core grid also covers the north gap, which has no rows, so its M7 pieces there feed nothing.
# Beside the out_ pins the router jogged pin nets into their wide-metal spacing, so those pieces and
# their vias to M6 and M8 are removed. The rails of the top row stay fed by the M5 straps.
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}
set gap_levels [list [[[ord::get_db_tech] findLayer M6] getRoutingLevel] [[[ord::get_db_tech] findLayer M7] getRoutingLevel]]
set gap_shapes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $lane_top} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level in $gap_levels} {
        odb::dbSBox_destroy $box
        incr gap_shapes
      }
    }
  }
}
puts "$gap_shapes grid shapes removed from the north gap"

# ---------------------------------------------------------------------------
# Output bus pins and buffers
# ---------------------------------------------------------------------------

# The out_ pins stand over the upper lanes on M7. A pin on the track of a strap over the upper row,
# or on the next track, is reached only by a jog over the lane, where no horizontal track runs, so
# the pins are spread in order over the free tracks of the stretch that the floorplan gave them.
set pin_layer  [[ord::get_db_tech] findLayer $north_pin_layer]
set pin_width  [$pin_layer getWidth]
set pin_length [expr {8 * $pin_width}]
set track_grid [$block findTrackGrid $pin_layer]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_pitch
set die_top    [[$block getDieArea] yMax]

set lane_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set box [$inst getBBox]
    dict set lane_rows [$box yMin] [$box yMax]
  }
}
set row_bottoms  [lsort -integer [dict keys $lane_rows]]
set channel_low  [dict get $lane_rows [lindex $row_bottoms end-1]]
set channel_high [lindex $row_bottoms end]

set out_ports {}
foreach bterm [$block getBTerms] {
  if {[string match out_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend out_ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
  }
}
set out_ports [lsort -integer -index 0 $out_ports]
set stretch_low  [lindex $out_ports 0 0]
set stretch_high [lindex $out_ports end 0]

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer && [$box yMax] > $channel_high} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set free_tracks {}
for {set track 0} {$track < $track_count} {incr track} {
  set x [expr {$track_origin + $track * $track_pitch}]
  if {$x < $stretch_low || $x > $stretch_high} continue
  set free 1
  foreach strap $straps {
    lassign $strap low high
    if {$x > $low - $track_pitch && $x < $high + $track_pitch} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend free_tracks $x
  }
}
if {[llength $free_tracks] < [llength $out_ports]} {
  utl::error FLW 41 "[llength $free_tracks] free $north_pin_layer tracks for [llength $out_ports] out_ pins"
}

set index 0
foreach entry $out_ports {
  set bterm [lindex $entry 1]
  set track [expr {int(($index + 0.5) * [llength $free_tracks] / [llength $out_ports])}]
  set x     [expr {[lindex $free_tracks $track] / double($dbu)}]
  place_pin -pin_name [$bterm getName] -layer $north_pin_layer \
    -location [list $x [expr {($die_top - $pin_length / 2) / double($dbu)}]] \
    -pin_size [list [expr {$pin_width / double($dbu)}] [expr {$pin_length / double($dbu)}]]
  incr index
}

# Each pin gets its buffer in the channel between the upper rows, right below it, so that the wire
# between them runs straight on M7. The buffers are fixed and the pin nets kept from repair. Left to
# buffer_ports, the buffers were legalized into the column channels, away from their pins.
set bus_buffer   [[ord::get_db] findMaster $out_bus_buffer]
set buffer_width [$bus_buffer getWidth]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_low && [$box yMax] <= $channel_high} {
    lappend channel_rows [list [$box yMin] $row]
  }
}
set channel_rows [lsort -integer -index 0 $channel_rows]
set first_row    [expr {([llength $channel_rows] - $out_bus_rows) / 2}]
set bus_rows     [lrange $channel_rows $first_row [expr {$first_row + $out_bus_rows - 1}]]
if {[llength $bus_rows] != $out_bus_rows} {
  utl::error FLW 42 "the channel between the upper rows has [llength $channel_rows] rows"
}

# Cells already in a row, as {x_min x_max}
proc row_cells {row} {
  set box   [$row getBBox]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] == [$box yMin] && [$inst_box xMax] > [$box xMin] && [$inst_box xMin] < [$box xMax]} {
      lappend cells [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  return $cells
}

set occupied {}
foreach entry $bus_rows {
  lappend occupied [row_cells [lindex $entry 1]]
}

set index 0
foreach entry $out_ports {
  set bterm   [lindex $entry 1]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set slot    [expr {$index % $out_bus_rows}]
  set row     [lindex $bus_rows $slot 1]
  set site    [[$row getSite] getWidth]
  set row_x   [[$row getBBox] xMin]
  set x [expr {$row_x + round(double($pin_x - $buffer_width / 2 - $row_x) / $site) * $site}]
  set cells [lindex $occupied $slot]
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell low high
    if {$x < $high && $x + $buffer_width > $low} {
      set x [expr {$row_x + (($high - $row_x + $site - 1) / $site) * $site}]
    }
  }
  lset occupied $slot [lappend cells [list $x [expr {$x + $buffer_width}]]]

  set name [regsub -all {\[(\d+)\]} [$bterm getName] {_\1}]_bus_buffer
  insert_buffer -buffer_cell $out_bus_buffer -net [[$bterm getNet] getName] -buffer_name $name
  set buffer {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $bus_buffer} {
      set buffer [$iterm getInst]
    }
  }
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM

  # insert_buffer leaves the register's own loads on the port side. They move back to the register,
  # since repair_timing stops with ODB-0373 when a move reconnects a pin of the held port net.
  set register_net [[$buffer findITerm A] getNet]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm connect $register_net
    }
  }
  [$bterm getNet] setDoNotTouch 1
  incr index
}
global_connect

# ---------------------------------------------------------------------------
# Lane edges
# ---------------------------------------------------------------------------

# Top nets reach the lanes' north-edge pins by via stacks right at the edge. The core grid's M7
# pieces in the row channels began 72 nm above the lanes, and three such stacks shorted to VSS at
# their ends, so the pieces now stop short of the lane edges and lose their vias there.
set m7_layer       [[ord::get_db_tech] findLayer M7]
set edge_clearance [expr {round($lane_edge_clearance * $dbu)}]
set edge_minimum   [expr {round($lane_edge_minimum * $dbu)}]
set lane_boxes     {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lane_boxes [$inst getBBox]
  }
}
set trims {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7_layer} continue
      set low  [$box yMin]
      set high [$box yMax]
      foreach lane $lane_boxes {
        if {[$box xMax] <= [$lane xMin] || [$box xMin] >= [$lane xMax]} continue
        if {$low >= [$lane yMax] && $low < [$lane yMax] + $edge_clearance} {
          set low [expr {[$lane yMax] + $edge_clearance}]
        }
        if {$high <= [$lane yMin] && $high > [$lane yMin] - $edge_clearance} {
          set high [expr {[$lane yMin] - $edge_clearance}]
        }
      }

      # An end that would cut through a via array stops at the array's edge instead, so that the
      # piece keeps its vias to M6 and M8
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via xMax] <= [$box xMin] || [$via xMin] >= [$box xMax]} continue
        set level [[[expr {[$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia]}] getBottomLayer] getName]
        if {$level ni {M6 M7}} continue
        if {$low != [$box yMin] && [$via yMin] < $low && [$via yMax] > $low
            && [$via yMin] >= $low - $edge_clearance + $edge_minimum} {
          set low [$via yMin]
        }
        if {$high != [$box yMax] && [$via yMin] < $high && [$via yMax] > $high
            && [$via yMax] <= $high + $edge_clearance - $edge_minimum} {
          set high [$via yMax]
        }
      }
      if {$low != [$box yMin] || $high != [$box yMax]} {
        lappend trims [list $swire $box $low $high]
      }
    }
  }
}
# An M8 strap that runs past a piece's new end keeps a shorter via array inside the piece. Without
# it, the VDD pieces of the row channels reached M8 nowhere, since each VDD strap of M8 there runs
# 0.16 um into the lane above, and the channels' cells drew VDD along M6 from the column channels
# (run 54: 4.13% of drop on VDD against 2.29% on VSS, in the channel between lanes 0 and 1). Any
# overlap that holds two rows of cuts gets its array: three VSS pieces below lane 4 overlap their
# strap by 0.4 um only, which a floor of 0.5 um had left without a via (run 55: 2.12% of drop on VSS
# there, against 1.46% on VDD).
proc shorter_via {via height} {
  set block  [ord::get_db_block]
  set params [$via getViaParams]
  set pitch  [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set rows   [expr {($height - 2 * [$params getYTopEnclosure] + [$params getYCutSpacing]) / $pitch}]
  if {$rows < 2} {
    return NULL
  }
  set name [regsub {_\d+_(\d+_\d+_\d+)$} [$via getName] "_${rows}_\\1"]
  set shorter [$block findVia $name]
  if {$shorter eq "NULL"} {
    set shorter [odb::dbVia_create $block $name]
    $params setNumCutRows $rows
    $shorter setViaParams $params
  }
  return $shorter
}

set trimmed_vias 0
set shortened {}
foreach trim $trims {
  lassign $trim swire box low high
  set left  [$box xMin]
  set right [$box xMax]
  set kept  [list [$box yMin] $low $high [$box yMax]]
  foreach via [$swire getWires] {
    if {![$via isVia] || [$via xMax] <= $left || [$via xMin] >= $right} continue
    set level [[[expr {[$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia]}] getBottomLayer] getName]
    if {$level ni {M6 M7}} continue
    if {([$via yMin] < $low && [$via yMax] > [lindex $kept 0]) || ([$via yMax] > $high && [$via yMin] < [lindex $kept 3])} {
      set bottom [expr {max([$via yMin], $low)}]
      set top    [expr {min([$via yMax], $high)}]
      set x      [expr {([$via xMin] + [$via xMax]) / 2}]
      set master [$via getBlockVia]
      odb::dbSBox_destroy $via
      incr trimmed_vias
      if {$level ne "M7" || $master eq "NULL"} continue
      set shorter [shorter_via $master [expr {$top - $bottom}]]
      set place   [list [$swire getNet] $x [expr {($bottom + $top) / 2}]]
      if {$shorter ne "NULL" && $place ni $shortened} {
        odb::dbSBox_create $swire $shorter $x [expr {($bottom + $top) / 2}] STRIPE
        lappend shortened $place
      }
    }
  }
  odb::dbSBox_destroy $box
  if {$high > $low} {
    odb::dbSBox_create $swire $m7_layer $left $low $right $high STRIPE
  }
}
puts "[llength $trims] M7 grid pieces stopped $lane_edge_clearance um short of the lane edges, $trimmed_vias vias removed,\
  [llength $shortened] of them to M8 put back shorter"

# ---------------------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------------------

check_supplies

# Every rail piece, strap and macro pin must reach the mesh
set handle [open $reports/pdn_check.rpt w]
set open_nets {}
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set failed [catch {check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $reports/pdn_$net.rpt}]
  set messages [utl::redirectStringEnd]
  set floating [regexp -all {PSM-0038} $messages]
  puts $handle [format "%-4s %-9s %6d unconnected shapes" $net [expr {$failed ? "open" : "connected"}] $floating]
  if {$failed} {
    lappend open_nets $net
  }
}
close $handle
puts [exec cat $reports/pdn_check.rpt]
if {[llength $open_nets] > 0} {
  utl::error FLW 40 "grid of [join $open_nets { and }] has unconnected shapes, listed in $reports/pdn_*.rpt"
}

write_db $out_dir/pdn.odb
