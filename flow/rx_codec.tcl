# ---------------------------------------------------------------------------
# rx_codec.tcl  Top level settings by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Corners and views
# ---------------------------------------------------------------------------

# Placement times setup at SS alone, with the lane's SS model
set stage_corners {
  floorplan     SS
  pdn           SS
  global_place  SS
  detail_place  SS
  report        SS
}

set lane_dir    $::env(LANE_DIR)
set lane_master rx_lane
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_32x46.lef \
  $lane_dir/rx_lane.lef]

# The SRAMs ship a single typical view, which stands in at every corner
set macro_liberty [dict create \
  SS [list $platform_dir/lib/NLDM/fakeram_256x64.lib \
           $platform_dir/lib/NLDM/fakeregfile_32x46.lib \
           $lane_dir/rx_lane_ss.lib]]

set bank_master   fakeram_256x64
set deskew_master fakeregfile_32x46

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Own cells and SRAMs over the L-shaped core less the lanes, at freeze
set utilization   0.52
set area_growth   1.15
set scan_flop     SDFHx1_ASAP7_75t_L

# Southeast notch for the chip's PLL and laser-driver bias, as shares of the die
set notch_width_share   0.40
set notch_height_share  0.45

# Lane slots as column and row, west to east and south to north, with orientations.
# Lane 0 is mirrored so that its core side faces the channel to lane 1, never the die edge.
set lane_slots {
  0 {0 0 MX}
  1 {0 1 R0}
  2 {0 2 R0}
  3 {0 3 R0}
  4 {1 2 R0}
  5 {2 2 R0}
  6 {1 3 R0}
  7 {2 3 R0}
}

# Channels in um, each a whole number of rows or sites, sized by the nets that cross them
set west_gap       4.050
set south_gap      3.240
set row_channels   {7.020 8.100 6.480}
set column_channels {4.968 4.050}

# Deinterleaver pairs: bank 0 and bank 1 of one bit slice face each other across a channel
set pair_channel   8.000
set pocket_margin  2.500
set pair_gap       2.000

# Deskew SRAMs across the strip, axi_regs and counters east of them
set deskew_pitch   12.000
set deskew_start   4.000

set tap_distance   25
set macro_halo     0.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set west_pin_layer    M4
set north_pin_layer   M7
set east_pin_layer    M4
set notch_pin_layer   M5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set bottom_layer         M2
set top_layer            M7
set clock_bottom_layer   M4
set layer_adjustment     0.25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width      0.018
# Straps at twice the lane's density, so that every channel of 4 um or more holds a pair
set m5_strap_width  0.12
set m5_strap_space  0.072
set m5_strap_pitch  4.32
set m6_strap_width  0.288
set m6_strap_space  0.096
set m6_strap_pitch  5.4
set m7_strap_width  0.544
set m7_strap_space  0.2
set m7_strap_pitch  21.6
set mesh_width      1.6
set mesh_space      0.8
set mesh_pitch      21.6

# Cut pitches that keep the stacked vias to the deck's spacing
set m6_m7_cut_pitch  0.078
set m8_m9_cut_pitch  0.114

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density  0.60
set setup_repair   1

# The lanes' chains are not stitched yet, so their view has no arc to scan_out
set unconstrained_allowed {
  scan_out* "lane scan chains not stitched yet"
}

# Inputs under case analysis, which buffer_ports leaves out
set held_inputs    {scan_mode scan_en}
