# ---------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across the hierarchy, flat
# ---------------------------------------------------------------------------

source [file dirname [info script]]/flat_session.tcl

flat::open
set report_dir [flat::setting REPORT_DIR]
file mkdir $report_dir
set name    flat_timing_${flat::mode}_${flat::corner}
set handle  [open $report_dir/$name.rpt w]
set worst_paths 5

puts $handle "Flat timing of $flat::design, mode $flat::mode, corner $flat::corner (ps)"
puts $handle ""

# ---------------------------------------------------------------------------
# Parasitic annotation
# ---------------------------------------------------------------------------

# Drivers on no net (clock-tree dummy loads, unused inputs) need none and are left out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $driver]
    }
    if {[llength $pin] == 0 || [llength [get_fanout -from $pin -pin_levels 1]] > 1} {
      lappend unannotated $driver
    }
  }
}
if {!$listing} {
  flat::fault "report_parasitic_annotation gave no count: [string range $annotation 0 200]"
}
puts $handle "drivers without parasitics  [llength $unannotated]"
foreach driver [lrange $unannotated 0 9] {
  puts $handle "  $driver"
}
if {[llength $unannotated] > 0 && $flat::top_spef ne "none"} {
  flat::fault "[llength $unannotated] drivers without parasitics"
}

# ---------------------------------------------------------------------------
# Constrained endpoints
# ---------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
set unconstrained {}
set listing 0
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend unconstrained $endpoint
    continue
  }
  set listing 0
  flat::fault "check_setup: $line"
}
puts $handle "unconstrained endpoints  [llength $unconstrained]"
foreach endpoint [lrange $unconstrained 0 19] {
  puts $handle "  $endpoint"
}
if {[llength $unconstrained] > 0} {
  flat::fault "[llength $unconstrained] unconstrained endpoints"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

puts $handle ""
puts $handle [format "%-6s %10s %12s %10s" check WNS TNS endpoints]
foreach {check side} {setup max hold min} {
  set worst [expr {[worst_slack -$side] * 1.0}]
  set total [expr {[total_negative_slack -$side] * 1.0}]
  set ends  [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max 0.0]
  puts $handle [format "%-6s %10.1f %12.1f %10d" $check $worst $total [llength $ends]]
  if {$worst < 0} {
    flat::fault [format "%s WNS %.1f ps, TNS %.1f ps over %d endpoints" $check $worst $total [llength $ends]]
  }
}

# Worst endpoints of each check, with the paths in full beside the report
foreach {check side} {setup max hold min} {
  puts $handle ""
  puts $handle "worst $check paths"
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $worst_paths -endpoint_path_count 1]
  set paths [lrange $paths 0 [expr {$worst_paths - 1}]]
  foreach path $paths {
    set launch  [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $handle [format "  %9.1f  %-10s %-10s %s -> %s" [get_property $path slack] \
      [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $side -group_path_count $worst_paths -fields {slew cap fanout} -digits 1 \
    > $report_dir/${name}_$check.paths
}

# ---------------------------------------------------------------------------
# Lane outputs into the top's registers
# ---------------------------------------------------------------------------

# Sign-off times the top in shift on the lanes' views, which carry no scan_clk, so the paths from
# each lane's outputs to the top's registers are listed here, lane by lane
if {$flat::design eq "rx_codec" && $flat::mode eq "shift"} {
  set top_registers {}
  foreach pin [all_registers -data_pins] {
    if {![string match u_lane* [get_full_name $pin]]} {
      lappend top_registers $pin
    }
  }
  puts $handle ""
  puts $handle "lane outputs to top registers, shift"
  puts $handle [format "  %-8s %9s %9s  %s" lane setup hold "worst hold endpoint"]
  set lanes {}
  foreach cell [get_cells u_lane*] {
    lappend lanes [get_full_name $cell]
  }
  foreach lane [lsort $lanes] {
    set outputs [get_pins $lane/* -filter "direction == output"]
    set slacks {}
    set endpoint ""
    foreach side {max min} {
      set path [find_timing_paths -path_delay $side -through $outputs -to $top_registers \
                  -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path] != 1} {
        flat::fault "no $side path from the outputs of $lane to a top register"
        lappend slacks -
        continue
      }
      lappend slacks [format %.1f [get_property $path slack]]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
    puts $handle [format "  %-8s %9s %9s  %s" $lane {*}$slacks $endpoint]
  }
}

set status [flat::verdict $handle "FLAT TIMING $flat::mode $flat::corner"]
close $handle
puts [exec cat $report_dir/$name.rpt]
exit $status
