# ---------------------------------------------------------------------------
# clock_tree.tcl  Clock tree synthesis on the placed design
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

open_stage $out_dir/placed.odb $::env(SDC)

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# Clock multiplexers at the ports
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match AO21x1_* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] $clock_mux_cell
      }
    }
  }
}

repair_clock_inverters

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -repair_clock_nets

# Balancing buffers of the ungated branches
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  regsub {_[A-Z]+$} [[$inst getMaster] getName] _$clock_delay_vt master
  replace_cell [$inst getName] $master
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose

global_connect
check_supplies

report_design_area
utl::redirectFileBegin $reports/clock_tree_cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd

write_db $out_dir/clock_tree.odb
