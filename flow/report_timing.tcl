# ---------------------------------------------------------------------------
# report_timing.tcl  Setup slack of a placed stage in one mode
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

set mode $::env(MODE)
open_stage $out_dir/$::env(DATABASE).odb $::env(SDC)
check_constraints

estimate_parasitics -placement
report_clock_slack ss $reports/$::env(DATABASE)_slack_$mode.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $reports/$::env(DATABASE)_endpoints_$mode.rpt
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 > $reports/$::env(DATABASE)_path_$mode.rpt
