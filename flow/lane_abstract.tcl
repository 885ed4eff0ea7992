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
