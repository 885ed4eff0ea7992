# ---------------------------------------------------------------------------
# lane_pdn.tcl  Lane power grid, rails to M6 pins
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/session.tcl

open_stage $out_dir/floorplan.odb $::env(SDC)

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# The M6 straps are the lane's supply pins, where the top's grid lands from above
define_pdn_grid -name lane -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins

# Straps start half a pitch in, so the first pair stays clear of the south pins' ends
add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width -spacing $m5_strap_space \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid lane -layer M6 -width $m6_strap_width -spacing $m6_strap_space \
  -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------------------

check_supplies
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 20 "$net grid does not reach every cell"
  }
}

write_db $out_dir/pdn.odb
