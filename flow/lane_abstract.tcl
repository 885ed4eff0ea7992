# ---------------------------------------------------------------------------
# lane_abstract.tcl  Lane LEF and SS timing model for the top
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

# The views leave out the port drivers, which the top's own cells replace
set ::timing_view 1
open_stage $out_dir/placed.odb $::env(SDC)

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Every layer up to M6 is blocked over the whole outline, since the lane routes on all of them
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# One corner is loaded here, so the model carries only slow-corner arcs
write_timing_model -library_name ${design}_ss -cell_name $design $out_dir/${design}_ss.lib

# Before the lane's tree is built, each clock pin drives some 3,000 sinks through the clock_mux gate,
# so the model's clock tree arcs read 1.6 to 3.7 ns. They are dropped while the clocks are ideal, so that
# the top sees the lane clock as ideal, like the model's data arcs do.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set handle [open $out_dir/${design}_ss.lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {clock_tree_path} [join $group "\n"]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set handle [open $out_dir/${design}_ss.lib w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
