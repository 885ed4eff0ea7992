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
  clock_tree    {SS FF}
  clock_repair  {SS FF}
  global_route  {SS FF}
  detail_route  {SS FF}
  final         {SS FF}
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Standard-cell area over core area at freeze, and the drift allowed before the outline is redone
set utilization         0.58
set utilization_window  0.03

# Growth from the synthesized netlist with scan flops to the routed lane (taps, tree, repair and hold
# buffers): run 26 went from 2,607.4 to 2,858.7 um^2. The floorplan stage reports the projection.
set area_growth   1.10

# Core outline of 1944 sites by 174 rows (4,931.8 um^2): the routed lane of run 26 held 2,858.7 um^2
# of cells with taps, which is 57.96% of it (plan, section 5.1). The die with the pin band is
# 107.136 x 49.140 um (5,264.7 um^2).
set core_width    104.976
set core_height   46.980

# Band between core and die edge that holds the pins and no cells
set core_margin   1.08

set tap_distance  25
set scan_flop     SDFHx1_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Clocks of each chain group and the scan ports of its chains, at most 2000 flops a chain
set scan_chain_groups {
  rclk      {0}
  core_clk  {1 2}
}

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
set m5_strap_pitch  5.4
set m6_strap_width  0.288
set m6_strap_space  0.096
set m6_strap_pitch  10.8

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density  0.65

# Inputs under case analysis, which buffer_ports leaves out
set held_inputs    {scan_mode scan_en}

# Endpoints that may stay without a timed path, with the reason
set unconstrained_allowed {
  */SE  "scan_en is free and false-pathed in the functional constraints, and timed in shift mode"
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L

# The clock_mux wrappers map to AO21x1, which took 80 ps at SS on the tree's root net
set clock_mux_cell     AO21x2_ASAP7_75t_L

# The tree builder leaves the ungated registers about 10 ps ahead of those behind the
# clock gates. Its balancing buffers on their branch take RVT, which closes the gap.
set clock_delay_vt     R

# ---------------------------------------------------------------------------
# Timing repair after the tree
# ---------------------------------------------------------------------------

# In ps. Flat timing across the hierarchy reads hold inside a lane a few ps worse than the lane alone.
set setup_margin  5.0
set hold_margin   10.0

# Shift-mode hold, mainly on the paths between the rclk and core_clk trees. A larger margin than
# the functional one pads every chain link that the functional repair left between the two.
set shift_hold_margin  10.0

# ---------------------------------------------------------------------------
# Detailed routing and fill
# ---------------------------------------------------------------------------

set route_iterations  64

# Each threshold flavour has its own implant, so every row gap takes fill of its neighbours' flavour
set fill_cells        {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
