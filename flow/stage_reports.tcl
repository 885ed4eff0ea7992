# ---------------------------------------------------------------------------
# stage_reports.tcl  Clock and slack summaries after the tree
# ---------------------------------------------------------------------------

# Insertion and spread of each clock at its registers, from the latency that the port budgets use
# (midway between early and late arrival), with clock gates left out as sinks
proc report_clock_arrivals {handle} {
  set latencies [::clock_arrival::latencies]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set least [tcl::mathfunc::min {*}$values]
      set most  [tcl::mathfunc::max {*}$values]
      set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format "%-10s %-4s %6d %9.1f %9.1f %9.1f %9.1f" \
                      $clock $corner [llength $values] $least $mean $most [expr {$most - $least}]]
    }
  }
}

# Setup and hold WNS and TNS at each corner, then the clock arrivals, in one file per stage
proc report_stage {name} {
  global reports
  set file $reports/${name}_summary.rpt
  set handle [open $file w]

  puts $handle [format "%-6s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
  foreach corner {ss ff} {
    foreach {check side} {setup -max hold -min} {
      set worst [sta::worst_slack $side -corner $corner]
      set total [sta::total_negative_slack $side -corner $corner]
      puts $handle [format "%-6s %-6s %10.1f %12.1f" $corner $check $worst $total]
    }
  }

  puts $handle ""
  puts $handle [format "%-10s %-4s %6s %9s %9s %9s %9s" clock corner sinks "min (ps)" "mean (ps)" "max (ps)" "spread"]
  report_clock_arrivals $handle
  close $handle
  puts [exec cat $file]

  foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner -digits 1 > $reports/${name}_skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $reports/${name}_latency_$corner.rpt
    report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1 > $reports/${name}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 > $reports/${name}_hold_$corner.rpt
  }
  puts [exec cat $reports/${name}_skew_ss.rpt]
}
