# ---------------------------------------------------------------------------
# cell_models.tcl  Kit cell models for netlist simulation
# ---------------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/kit.tcl

# Cells without an output function, such as the clock gate, are modelled in icg_model.v
foreach lib [liberty_files SS] {
  read_liberty -ignore_miss_func $lib
}

write_verilog -noattr $::env(CELL_MODELS)
