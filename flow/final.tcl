# ---------------------------------------------------------------------------
# final.tcl  Routed database, netlist, parasitics and timing
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

# SOURCE_DB names another routed database, such as the one of a repair on the routed wires
set ::clock_tree_built 1
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$out_dir/routed.odb"}]
open_stage $source_db $::env(SDC)
check_constraints

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the database goes out first
write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog $out_dir/final.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/final.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_stage final
report_design_area
report_vt_share $reports/final_vt.rpt
