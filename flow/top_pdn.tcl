# ---------------------------------------------------------------------------
# top_pdn.tcl  Top power grid, rails to the M8 and M9 mesh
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
# Grid over the top's own rows
# ---------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_space -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_space -pitch $m6_strap_pitch \
  -offset [expr {$m6_strap_pitch / 2}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# ---------------------------------------------------------------------------
# Mesh over lanes and SRAMs
# ---------------------------------------------------------------------------

# M6 and M8 run parallel, so narrow M7 straps carry the stacks between them. Without M7, pdngen
# finds every M6 strap beside an M8 strap of the other net unconnected and stops (PDN-0179).
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_space -pitch $m7_strap_pitch \
  -offset [expr {$m7_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 2}]

add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------

# The M7 straps land on each lane's M6 supply pins
define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_boundary -halo {0 0 0 0}

add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# M5 straps cross the SRAMs' M4 supply bars and land on the top's M6 straps above them
define_pdn_grid -name srams -macro -cells [list $bank_master $deskew_master] -grid_over_boundary -halo {0 0 0 0}

add_pdn_stripe -grid srams -layer M5 -width $m5_strap_width -spacing $m5_strap_space -pitch 2.16 -offset 1.08

add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------------------

check_supplies
# Rail pieces that no strap reaches are listed and counted, and the floorplan check fails on them
set handle [open $reports/pdn_check.rpt w]
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set connected [expr {![catch {check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt}]}]
  set messages [utl::redirectStringEnd]
  set floating [regexp -all {PSM-0038} $messages]
  puts $handle [format "%-4s %s %6d unconnected shapes" $net [expr {$connected ? "connected" : "open"}] $floating]
}
close $handle
puts [exec cat $reports/pdn_check.rpt]

write_db $out_dir/pdn.odb
