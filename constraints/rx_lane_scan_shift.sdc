# ---------------------------------------------------------------------------
# rx_lane_scan_shift.sdc  Lane clock gates in shift mode, for the flow
# ---------------------------------------------------------------------------

# OpenSTA passes no edge through an ICG whose test enable is held at 1, which leaves the gated
# registers and every chain link they launch untimed. The gate outputs therefore carry a copy of
# scan_clk, so that the shift paths are timed and get hold repair.
create_generated_clock -name scan_clk_gated -combinational -source [get_ports scan_clk] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == output"]
