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

# Every layer up to M6 is blocked over the whole outline, since the lane routes on all of them.
# The tool blocks only the extent of the lane's shapes, which leaves the pin band on the north and
# east edges open, so its obstructions are widened to the outline.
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
regsub -all {RECT\s+0 0 [0-9.]+ [0-9.]+ ;} $tail "RECT  0 0 $width $height ;" tail
set handle [open $out_dir/$design.lef w]
puts -nonewline $handle $head$tail
close $handle

# One corner is loaded here, so the model carries only that corner's arcs
set view_corner [string tolower $corners]
set view_lib    $out_dir/${design}_${view_corner}.lib
write_timing_model -library_name ${design}_${view_corner} -cell_name $design $view_lib

# The model's arcs are scalar: they were taken with a sharp edge at every input pin, and the lane's first
# cells behind a pin were sized for the BUFx2 drive of the lane's constraints. A slow edge from a long wire
# at the top would make the first cell slower than the model says, and could break the kit's slew limit
# inside the lane, where the top sees nothing. So every input pin but the supplies carries a slew limit,
# which the top's repair and its electrical check then hold.
set input_slew_limit 60.0
set handle [open $view_lib]
set lines [split [read $handle] "\n"]
close $handle
set limited {}
set pin_name ""
set view_text {}
foreach line $lines {
  lappend view_text $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin_name]} {
    continue
  }
  if {$pin_name ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pin_name ni {VDD VSS}} {
      lappend view_text "${indent}max_transition : $input_slew_limit;"
      lappend limited $pin_name
    }
  }
  set pin_name ""
}
set pins_in_design [llength [get_ports -filter "direction == input"]]
if {[llength $limited] != $pins_in_design} {
  utl::error FLW 30 "slew limit set on [llength $limited] input pins of the view, the lane has $pins_in_design"
}
set handle [open $view_lib w]
puts -nonewline $handle [join $view_text "\n"]
close $handle
puts "Slew limit of $input_slew_limit ps on [llength $limited] input pins of $view_lib"

# ---------------------------------------------------------------------------
# Shift-mode insertion
# ---------------------------------------------------------------------------

# The views carry no scan_clk, since functional mode holds scan_mode at 0. The top balances its
# scan_clk branches to the lane's registers, so the shift clocking is set here and a scratch model
# gives scan_clk's tree paths by the same measure as the view gives core_clk's. The clock gates'
# test enables are held at 0, as the shift constraints hold them, since OpenSTA passes no rising
# edge through the kit's ICG cell while SE is 1.
unset_case_analysis [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_pins -filter "lib_pin_name == SE" -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *]]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]

set shift_lib $out_dir/scratch_shift_${view_corner}.lib
write_timing_model -library_name ${design}_shift_${view_corner} -cell_name $design $shift_lib
set handle [open $shift_lib]
set shift_model [read $handle]
close $handle
file delete $shift_lib

set start [string first {pin("scan_clk")} $shift_model]
set tree_paths {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set at [string first $type $shift_model $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $shift_model -> value]} {
    utl::error FLW 63 "the shift-mode model of $design has no $type on scan_clk"
  }
  lappend tree_paths $value
}
set handle [open $out_dir/${design}_${view_corner}_scan_clk.txt w]
puts $handle "# scan_clk tree paths in the lane at $view_corner, min and max (ps)"
puts $handle $tree_paths
close $handle
puts "scan_clk tree paths at $view_corner: $tree_paths ps"
