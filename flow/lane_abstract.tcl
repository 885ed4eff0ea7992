# ---------------------------------------------------------------------------
# lane_abstract.tcl  Lane LEF and timing model of one corner
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

# The views leave out the port drivers, which the top's own cells replace
set ::timing_view       1
set ::clock_tree_built  1
open_stage $out_dir/final.odb $::env(SDC)

# The one extraction of the kit's rules serves the one corner of this session
read_spef $out_dir/final.spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Every layer up to M6 is blocked over the whole outline, since the lane routes on all of them, except
# that M6 is blocked only across the extent of the lane's own M6 shapes and a margin, west to east.
# The lane's rows, rails and M6 straps (its power pins) end 1.08 um inside its outline, and its signal
# pins lie on M2 to M5, so both its side edges are free on M6. An obstruction over the whole outline left the top's router with
# wide-metal spacing to it at the edges that face the 5.0 um channel between the lane columns, where
# eight of run 28's thirteen violations stood on M6. The north and south bands stay blocked: open,
# they let the top's M6 straps run across the lanes, whose vias to M5 then met the signal wires to
# the lanes' south pins (24 violations in a trial). The extent comes from an abstract of one
# obstruction for each shape, widened by the margin (um).
set obstruction_margin 0.1
set trimmed_layers     {M6}
set shapes_lef $out_dir/${design}_shapes.lef
write_abstract_lef -bloat_factor 0 $shapes_lef
set handle [open $shapes_lef]
set text [read $handle]
close $handle
file delete $shapes_lef
set start [string first "  PIN" $text]
if {$start < 0 || [string first "  OBS" $text] < 0} {
  error "the shape abstract has no pins or no obstructions"
}
# Pins and obstructions both count into a layer's extent
set extents [dict create]
set layer ""
foreach line [split [string range $text $start end] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
  if {[regexp {^\s*POLYGON\s} $line]} {
    error "the shape abstract has a polygon, which the extents do not read: $line"
  }
  if {![regexp {^\s*RECT\s} $line]} continue
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1] || $layer eq ""} {
    error "unparsed rectangle in the shape abstract: $line"
  }
  if {[dict exists $extents $layer]} {
    lassign [dict get $extents $layer] a0 b0 a1 b1
    dict set extents $layer [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
  } else {
    dict set extents $layer [list $x0 $y0 $x1 $y1]
  }
}

write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

set die    [[ord::get_db_block] getDieArea]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set handle [open $out_dir/$design.lef]
set abstract [read $handle]
close $handle
set obstructions [string first "  OBS" $abstract]
set head [string range $abstract 0 [expr {$obstructions - 1}]]
set tail [string range $abstract $obstructions end]
set blocked {}
foreach line [split $tail \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend blocked $line
    continue
  }
  if {[regexp {^(\s*)RECT\s} $line -> indent]} {
    if {$layer in $trimmed_layers} {
      if {![dict exists $extents $layer]} {
        error "the lane has no shapes on $layer, which the abstract blocks"
      }
      lassign [dict get $extents $layer] x0 y0 x1 y1
      set x0 [format %.3f [expr {max(0.0, $x0 - $obstruction_margin)}]]
      set x1 [format %.3f [expr {min($width, $x1 + $obstruction_margin)}]]
      lappend blocked "${indent}RECT  $x0 0 $x1 $height ;"
      puts [format "lane obstruction %-4s %9s %9s %9s %9s" $layer $x0 0 $x1 $height]
    } else {
      lappend blocked "${indent}RECT  0 0 $width $height ;"
    }
    continue
  }
  lappend blocked $line
}
set handle [open $out_dir/$design.lef w]
puts -nonewline $handle $head[join $blocked \n]
close $handle

# One corner is loaded here, so the model carries only that corner's arcs
set view_corner [string tolower $corners]
set view_lib    $out_dir/${design}_${view_corner}.lib
write_timing_model -library_name ${design}_${view_corner} -cell_name $design $view_lib
