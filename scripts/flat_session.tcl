# ---------------------------------------------------------------------------
# flat_session.tcl  Flat OpenSTA session of one mode and corner
# ---------------------------------------------------------------------------

namespace eval flat {
  variable faults   {}
  variable known    {}
  variable notes    {}
  variable top_spef ""
}

# ---------------------------------------------------------------------------
# Faults and warnings
# ---------------------------------------------------------------------------

proc flat::fault {message} {
  variable faults
  lappend faults $message
}

proc flat::note {message} {
  variable notes
  lappend notes $message
}

proc flat::setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: environment variable $name is not set"
    exit 1
  }
  return $::env($name)
}

proc flat::input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    puts "ERROR: $name $path does not exist"
    exit 1
  }
  return $path
}

# Physical-only cells have no Liberty and link as empty black boxes. Lane
# crossings are bounded by set_max_delay, so their asynchronous clocks have no
# common period by design. Every other warning is a fault.
set flat::expected_warnings {
  198  {module (FILLER|DECAP|TAPCELL)\S*_ASAP7_75t_\S+ not found}  "fill, decap and tap cells have no Liberty"
  1010 {between clocks (core_clk|rclk\d*) and (core_clk|rclk\d*)}   "lane crossings are bounded by set_max_delay"
  1521 {value 1 differs from constraint value of 0 on pin \S+u_icg/SE}  "shift holds the clock gates' test enables at 0"
}

# Runs a step with its messages captured, then sorts its warnings
proc flat::step {title script} {
  variable known
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  foreach line [split $messages "\n"] {
    if {![regexp {^(Warning|Error)(?: (\d+))?: (.*)$} $line -> kind number text]} continue
    set expected 0
    foreach {id pattern reason} $::flat::expected_warnings {
      if {$kind eq "Warning" && $number eq $id && [regexp $pattern $text]} {
        dict incr known "$id ($reason)"
        set expected 1
      }
    }
    if {!$expected} {
      fault "$title: $line"
    }
  }
  if {$status} {
    fault "$title: $result"
  }
  return $status
}

# Writes the warnings and faults, and the verdict as the last line
proc flat::verdict {handle title} {
  variable faults
  variable known
  variable notes
  puts $handle ""
  foreach item $notes {
    puts $handle "note: $item"
  }
  dict for {warning count} $known {
    puts $handle [format "known warning %-60s %6d" $warning $count]
  }
  foreach item [lrange $faults 0 39] {
    puts $handle "FAULT $item"
  }
  if {[llength $faults] > 40} {
    puts $handle "FAULT ... [expr {[llength $faults] - 40}] more"
  }
  set status [expr {[llength $faults] > 0}]
  puts $handle [expr {$status ? "$title FAIL ([llength $faults] faults)" : "$title PASS"}]
  return $status
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

proc flat::lane_instances {} {
  return [get_cells -quiet -filter "ref_name == rx_lane" *]
}

# Reads libraries, netlists, parasitics and the mode's constraints of rx_codec
# (the top with its lanes, flat) or rx_lane (the lane alone)
proc flat::open {} {
  variable design
  variable corner
  variable mode
  variable top_spef
  set design [setting DESIGN]
  set corner [string tolower [setting CORNER]]
  set mode   [setting MODE]
  set sdc    [input_file SDC]
  set lane_netlist [input_file LANE_NETLIST]
  set lane_spef    [input_file LANE_SPEF]
  if {$design eq "rx_codec"} {
    set top_netlist [input_file TOP_NETLIST]
    set top_spef    [setting TOP_SPEF]
    if {$top_spef ne "none" && ![file readable $top_spef]} {
      puts "ERROR: TOP_SPEF $top_spef does not exist"
      exit 1
    }
  }

  sta::set_thread_count [setting THREADS]
  uplevel #0 [list source [setting FLOW_DIR]/kit.tcl]
  suppress_msg 1212

  # Libraries
  foreach lib [liberty_files [string toupper $corner]] {
    read_liberty $lib
  }
  if {$design eq "rx_codec"} {
    # The SRAMs ship a typical view only, so every figure that rests on them is an estimate
    foreach master {fakeram_256x64 fakeregfile_32x46} {
      read_liberty $::platform_dir/lib/NLDM/$master.lib
    }
    note "SRAM timing from the typical-only fakeram_256x64 and fakeregfile_32x46 views under the constraints' derate: estimate"
  }

  # Netlists
  set failed [step "link" {
    read_verilog $lane_netlist
    if {$design eq "rx_codec"} {
      read_verilog $top_netlist
    }
    link_design $design
  }]
  if {$failed} {
    puts [join $flat::faults "\n"]
    puts "ERROR: the netlists do not link"
    exit 1
  }
  if {$design eq "rx_codec" && [llength [lane_instances]] != 8} {
    fault "[llength [lane_instances]] instances of rx_lane, not 8"
  }

  # Parasitics. OpenSTA joins a lane's part of each net that crosses the lane's edge
  # to the top's network of that net, and a top read afterwards would replace it.
  if {$design eq "rx_codec"} {
    if {$top_spef eq "none"} {
      fault "no parasitics for the top's own nets (TOP_SPEF none)"
    } else {
      step "top parasitics" "read_spef $top_spef"
    }
    foreach lane [lane_instances] {
      step "parasitics of [get_full_name $lane]" "read_spef -path [get_full_name $lane] $lane_spef"
    }
  } else {
    step "parasitics" "read_spef $lane_spef"
  }

  # Constraints, with the clocks propagated through the built trees
  set ::clock_tree_built 1
  step "constraints" "read_sdc $sdc"

  if {$design eq "rx_codec"} {
    check_macro_derates $sdc
    step "lane constraints" {
      lane_exceptions
    }
  }

  # The first full analysis sorts the warnings of every clock pair; later ones repeat them
  step "analysis" {
    find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1
  }
  suppress_msg 1010

  # The kit's ICG cells time the rise on a default arc that a true fall condition disables, so a gate
  # whose test enable the shift constraints leave at 1 passes no rising edge of scan_clk.
  if {$mode eq "shift"} {
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
      if {[clock_arrival [get_pins [get_full_name $gate]/GCLK] scan_clk] eq ""} {
        fault "[get_full_name $gate] passes no rising edge of scan_clk"
      }
    }
  }
}

# The SRAM derate is the constraints' own; a mode file without it is a fault.
# A file that sources another is read with it.
proc flat::check_macro_derates {sdc} {
  set handle [::open $sdc]
  set text [read $handle]
  close $handle
  foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(\S+)\s*$} $text] {
    if {[file readable $sourced]} {
      set handle [::open $sourced]
      append text "\n" [read $handle]
      close $handle
    }
  }
  foreach master {fakeram_256x64 fakeregfile_32x46} {
    foreach side {early late} {
      if {![regexp "set_timing_derate\\s+-$side\\s+\\S+\\s+-cell_delay\\s+\\\[get_lib_cells\\s+\[^\]\]*$master" $text]} {
        fault "$sdc sets no -$side cell derate on $master"
      }
    }
  }
}

# Constraints that each lane's own mode file applies inside it and the top's
# cannot name. The bounds are read from the lane's file, so they stay one.
proc flat::lane_exceptions {} {
  variable mode

  # Crossings between each lane's rclk and core_clk
  if {$mode eq "func"} {
    set lane_sdc [input_file LANE_SDC]
    set handle [::open $lane_sdc]
    set text [read $handle]
    close $handle
    set bounds {}
    foreach {from to} {rclk core_clk core_clk rclk} {
      set pattern "set_max_delay\\s+(\[0-9.\]+)\\s+-ignore_clock_latency\\s+-from\\s+\\\[get_clocks $from\\\]\\s+-to\\s+\\\[get_clocks $to\\\]"
      if {![regexp $pattern $text -> bound]} {
        fault "$lane_sdc has no crossing bound from $from to $to"
        return
      }
      dict set bounds $from $to $bound
    }
    foreach lane [lane_instances] {
      set clocks {}
      foreach pin [get_fanout -from [get_pins [get_full_name $lane]/rclk] -pin_levels 1] {
        foreach clock [get_property $pin clocks] {
          lappend clocks [get_name $clock]
        }
      }
      set clocks [lsort -unique $clocks]
      if {[llength $clocks] != 1} {
        fault "[get_full_name $lane]/rclk carries the clocks {$clocks}, not one"
        continue
      }
      set rclk [lindex $clocks 0]
      # The lane's pointers, handshakes and toggles pass sync_2ff wrappers, so only the datapath delay is bounded
      set_max_delay [dict get $bounds rclk core_clk] -ignore_clock_latency -from [get_clocks $rclk] -to [get_clocks core_clk]
      set_max_delay [dict get $bounds core_clk rclk] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $rclk]
      # The clocks are asynchronous, so no hold relation exists between them
      set_false_path -hold -from [get_clocks $rclk] -to [get_clocks core_clk]
      set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $rclk]
    }
  }
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# A pin or, at the top, a port
proc flat::find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports $name]
  }
  return $pin
}

# Early and late arrival of a clock's rising edge at a pin, less the edge time, in ps:
# {early late}, or {} where the clock does not reach the pin
proc flat::clock_arrival {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [$path tag] -> clock]} continue
        if {$clock ne $clock_name} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {![dict exists $found $side] || ($side eq "min" && $time < [dict get $found $side]) ||
            ($side eq "max" && $time > [dict get $found $side])} {
          dict set found $side $time
        }
      }
      $paths finish
    }
  }
  if {[dict size $found] != 2} {
    return {}
  }
  return [list [dict get $found min] [dict get $found max]]
}

# Pin names of the late path of a clock's rising edge, from its source down to the pin
proc flat::clock_path {pin clock_name} {
  set names {}
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) \^ } [$path tag] -> clock] || $clock ne $clock_name} continue
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
        set names [lreverse [lmap step [$path pins] {get_full_name $step}]]
      }
    }
    $paths finish
  }
  return $names
}

# Late less early arrival at the last pin that two clock paths share, which
# common path pessimism removal takes back; 0 where they share none
proc flat::common_credit {path other clock_name} {
  set common ""
  foreach step $path step_other $other {
    if {$step ne $step_other} break
    set common $step
  }
  if {$common eq ""} {
    return 0.0
  }
  lassign [clock_arrival [find_pin $common] $clock_name] early late
  return [expr {$late - $early}]
}
