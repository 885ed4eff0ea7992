# ---------------------------------------------------------------------------
# run_shift.tcl  Builds and runs the scan shift simulation
# ---------------------------------------------------------------------------

lassign $argv netlist report work_dir

set test_dir [file dirname [info script]]
file mkdir $work_dir

# ---------------------------------------------------------------------------
# Chain lengths from the stitch report
# ---------------------------------------------------------------------------

set handle [open $report]
set plusargs {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+\S+\s+(\d+)} $line -> chain flops]} {
    lappend plusargs +length$chain=$flops
  }
}
close $handle
if {[llength $plusargs] != 3} {
  puts "SCAN SHIFT ERROR: $report lists [llength $plusargs] chains, not 3"
  exit 1
}

# ---------------------------------------------------------------------------
# Cell models, compile and run
# ---------------------------------------------------------------------------

set cell_models $work_dir/cells.v
set ::env(CELL_MODELS) $cell_models
exec yosys -q -l $work_dir/cell_models.log -c $test_dir/cell_models.tcl

exec iverilog -g2012 -o $work_dir/scan_shift.vvp -s scan_shift_tb \
  $test_dir/scan_shift_tb.sv $test_dir/icg_model.v $cell_models $netlist >& $work_dir/compile.log

set status [catch {exec vvp -n $work_dir/scan_shift.vvp {*}$plusargs +seed=1 > $work_dir/shift.log 2>@1}]
set handle [open $work_dir/shift.log]
set log [read $handle]
close $handle
puts -nonewline $log

if {$status || ![regexp {SCAN SHIFT PASS} $log]} {
  puts "scan shift failed, see $work_dir/shift.log"
  exit 1
}
