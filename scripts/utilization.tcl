# ---------------------------------------------------------------------------
# utilization.tcl  Utilization of both levels and channel widths
# ---------------------------------------------------------------------------

source [file dirname [info script]]/floorplan_figures.tcl

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------

# Each level is held to its target within the step of one row across its core: the outline is
# drawn in whole rows and sites, so the nearest outline to a netlist's area lies within that step
# (about 0.33 points in the lane and 0.24 at the top; the plan, section 5.1, derives them)
set lane_target   0.58
set top_target    0.52
set max_channel   12.0
set lane_master   rx_lane
set lane_count    8

set faults {}

foreach name {LANE_DB TOP_DB REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: environment variable $name is not set"
    exit 1
  }
}
foreach name {LANE_DB TOP_DB} {
  if {![file readable $::env($name)]} {
    puts "ERROR: $name $::env($name) does not exist"
    exit 1
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

set lane_block [open_block $::env(LANE_DB)]
set top_block  [open_block $::env(TOP_DB)]
set lane [figures::lane_utilization $lane_block]
set top  [figures::top_utilization $top_block $lane_master]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set handle [open $report_dir/utilization.rpt w]

puts $handle "Utilization by the specification's definitions (um^2)"
puts $handle "lane  $::env(LANE_DB)"
puts $handle "top   $::env(TOP_DB)"
puts $handle ""
puts $handle "Standard cells include taps and ties, and the taps are also listed alone. Filler and decap"
puts $handle "cells are left out and listed as fill."
puts $handle ""
puts $handle [format "%-6s %11s %9s %9s %9s %12s %12s %8s %8s" level cells taps SRAMs fill core "own area" used target]
puts $handle [format "%-6s %11.1f %9.1f %9.1f %9.1f %12.1f %12.1f %7.1f%% %7.1f%%" rx_lane \
  [dict get $lane cell_area] [dict get $lane tap_area] 0.0 [dict get $lane fill_area] \
  [dict get $lane core_area] [dict get $lane core_area] [expr {100 * [dict get $lane utilization]}] [expr {100 * $lane_target}]]
puts $handle [format "%-6s %11.1f %9.1f %9.1f %9.1f %12.1f %12.1f %7.1f%% %7.1f%%" rx_codec \
  [dict get $top cell_area] [dict get $top tap_area] [dict get $top sram_area] [dict get $top fill_area] \
  [dict get $top core_area] [dict get $top top_area] [expr {100 * [dict get $top utilization]}] [expr {100 * $top_target}]]
puts $handle ""
puts $handle "The top's own area is its L-shaped core less [dict get $top lanes] lane partitions of [format %.1f [dict get $top lane_area]] um^2, and holds [dict get $top srams] SRAMs."

# Height of a row and width of the core's bounding box, in um
proc row_step {block} {
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    error "[$block getName] has no rows"
  }
  set height [figures::microns $block [[[lindex $rows 0] getSite] getHeight]]
  set core   [$block getCoreArea]
  return [list $height [figures::microns $block [$core dx]]]
}

puts $handle ""
puts $handle [format "%-9s %9s %10s %12s %10s %10s" level "row (um)" "core (um)" "own (um^2)" tolerance used]
foreach {level block areas target own} [list rx_lane $lane_block $lane $lane_target core_area \
                                           rx_codec $top_block $top $top_target top_area] {
  lassign [row_step $block] row_height core_width
  set own_area  [dict get $areas $own]
  set tolerance [expr {$target * $row_height * $core_width / $own_area}]
  set used      [dict get $areas utilization]
  puts $handle [format "%-9s %9.3f %10.3f %12.1f %9.2f%% %9.2f%%" $level $row_height $core_width $own_area \
    [expr {100 * $tolerance}] [expr {100 * $used}]]
  if {abs($used - $target) > $tolerance} {
    lappend faults [format "%s utilization %.2f%% is more than %.2f points (one row) from %.0f%%" \
      $level [expr {100 * $used}] [expr {100 * $tolerance}] [expr {100 * $target}]]
  }
}
if {[dict get $top lanes] != $lane_count} {
  lappend faults "[dict get $top lanes] lane partitions in the top, not $lane_count"
}
if {[dict get $top srams] != 16} {
  lappend faults "[dict get $top srams] SRAMs in the top, not 16"
}

# Channels
set channels [figures::lane_channels $top_block $lane_master]
puts $handle ""
puts $handle [format "%-10s %-10s %9s" lane facing width]
foreach channel [lsort -real -decreasing -index 2 $channels] {
  lassign $channel name other width
  if {[string compare $name $other] > 0} continue
  puts $handle [format "%-10s %-10s %9.3f" $name $other $width]
  if {$width > $max_channel} {
    lappend faults [format "channel %s to %s is %.3f um, above %.1f um" $name $other $width $max_channel]
  }
}
if {[llength $channels] == 0} {
  lappend faults "no channel between lanes found"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts $handle ""
foreach fault $faults {
  puts $handle "FAULT $fault"
}
puts $handle [expr {[llength $faults] ? "UTILIZATION FAIL ([llength $faults] faults)" : "UTILIZATION PASS"}]
close $handle
puts [exec cat $report_dir/utilization.rpt]
exit [expr {[llength $faults] > 0}]
