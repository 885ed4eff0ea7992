# ---------------------------------------------------------------------------
# rx_lane.tcl  Lane partition settings by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Hold is repaired only once the tree is built, so placement times setup at SS alone
set stage_corners {
  floorplan     SS
  pdn           SS
  global_place  SS
  detail_place  SS
  report        SS
  abstract      SS
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Standard-cell area over core area at freeze, and the drift allowed before the outline is redone
set utilization         0.58
set utilization_window  0.03

# Expected growth from the synthesized netlist to freeze (repair, tree, hold buffers)
set area_growth   1.15

# Core outline of 1990 sites by 178 rows, sized for the top's floorplan at 58%
set core_width    107.460
set core_height   48.060

# Band between core and die edge that holds the pins and no cells
set core_margin   1.08

set tap_distance  25
set scan_flop     SDFHx1_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set west_pin_layer   M4
set south_pin_layer  M5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set bottom_layer         M2
set top_layer            M6
set clock_bottom_layer   M4
set layer_adjustment     0.25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width      0.018
set m5_strap_width  0.12
set m5_strap_space  0.072
set m5_strap_pitch  10.8
set m6_strap_width  0.288
set m6_strap_space  0.096
set m6_strap_pitch  10.8

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density  0.65

# Inputs under case analysis, which buffer_ports leaves out
set held_inputs    {scan_mode scan_en}
