# ---------------------------------------------------------------------------
# synth.tcl  Yosys synthesis onto the ASAP7 SS libraries
# ---------------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/kit.tcl

set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

file mkdir $reports

# ---------------------------------------------------------------------------
# Kit cells as black boxes
# ---------------------------------------------------------------------------

set ss_libs [liberty_files SS]
foreach lib $ss_libs {
  read_liberty -lib -overwrite $lib
}

# SRAM macros of the level, as black boxes from their Liberty views
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

set slang_args [list --top $design --ignore-assertions]
foreach parameter $::env(PARAMETERS) {
  lappend slang_args -G $parameter
}

# The GF(2^9) constant functions run loops of several thousand steps at elaboration
lappend slang_args --unroll-limit 100000

# Hardened partitions stay instances of their abstract, so their RTL is not elaborated here
set hardened [expr {[info exists ::env(HARDENED)] ? $::env(HARDENED) : ""}]
foreach module $hardened {
  lappend slang_args --blackboxed-module $module
}

read_slang {*}$slang_args {*}$::env(FILES)
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# Adders are left to ABC on the full libraries, so no adder map is applied
synth -top $design -flatten -noabc
opt_clean -purge

# ---------------------------------------------------------------------------
# Register names
# ---------------------------------------------------------------------------

splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}

# ---------------------------------------------------------------------------
# Flip-flops
# ---------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set flop_lib [lindex [liberty_files SS SEQ] 0]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ---------------------------------------------------------------------------
# Logic mapping
# ---------------------------------------------------------------------------

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD)"
close $handle

set liberty_args {}
foreach lib [liberty_files SS {AO INVBUF OA SIMPLE}] {
  lappend liberty_args -liberty $lib
}

# AIG balancing ahead of mapping turns the linear XOR and counter chains of the
# decoder into trees; the default script leaves them as chains and misses the period
set period $::env(PERIOD_PS)
set abc_script [join [list \
  strash {&get -n} {&fraig -x} {&put} scorr dc2 strash {&get -n} {&b -d} {&syn2} {&dch -f} \
  "&nf -D $period" {&put} {buffer -c} "upsize -D $period" "dnsize -D $period" {stime -p}] {;}]

abc -script +$abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args
setundef -zero
opt_clean -purge

# ---------------------------------------------------------------------------
# Ties and port buffers
# ---------------------------------------------------------------------------

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y
opt_clean -purge

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

tee -o $reports/synth_check.rpt check -assert -mapped

set stat_args {}
foreach lib [concat $ss_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# Hardened instances keep the parameters of their RTL, which their abstract does not have
if {[llength $hardened] > 0} {
  set handle [open $out_dir/synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $hardened {
    regsub -all "(\n *$module) #\\(\n(?: *\\.\\w+\\(\[^()\n\]*\\),?\n)* *\\)" $netlist {\1} netlist
  }
  set handle [open $out_dir/synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
