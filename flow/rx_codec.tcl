# ---------------------------------------------------------------------------
# rx_codec.tcl  Top level settings by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Corners and views
# ---------------------------------------------------------------------------

# Placement times setup at SS alone, with the lane's SS model. Hold is repaired once the tree is built.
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

set lane_dir    $::env(LANE_DIR)
set lane_master rx_lane
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_32x46.lef \
  $lane_dir/rx_lane.lef]

# The SRAMs ship a single typical view, which stands in at every corner
set sram_liberty [list $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_32x46.lib]
set macro_liberty [dict create \
  SS [concat $sram_liberty $lane_dir/rx_lane_ss.lib] \
  TT [concat $sram_liberty $lane_dir/rx_lane_tt.lib] \
  FF [concat $sram_liberty $lane_dir/rx_lane_ff.lib]]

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

# Channels in um, each a whole number of rows or sites, sized by the nets that cross them and widened
# until the top's own area is 52% of the core outside the lanes (plan, section 5.1). The die's height
# puts its three horizontal faces in the gaps of the M8 pairs (0.12 um clear); with 88 rows of row
# channels a strap was cut at the north face (PDN-0179). The south gap holds an M8 strap of each net:
# at 3.24 um it held only a VDD strap, and the grid stopped there (PDN-0179). The row channels put each
# lane edge with pins 0.04 to 0.06 um above a row boundary, where the rail gets no vias (run 48: with
# 0.108 um the rail's via pads below lanes 3, 6 and 7 crowded 40 pin wires), and no M6 pair within
# 0.6 um below it (run 48: a pair under lanes 2, 4 and 5, 45 markers). The north
# gap gives the global router free rows beside the out_ pins: with the pins in a row over the lanes,
# it left hundreds of jogs over them. The router takes M7 over a lane at less than half its tracks, so
# out_ nets near lane 6's west edge turn along the gap to the column channel; with 1.24 um of gap above
# the lanes, runs 49 and 50 and three trials ended their global routes with 13 to 95 overflows there
# (run 48, with the same gap, with none). It is 7 rows, 2.1 um above the lanes.
set west_gap       4.050
set south_gap      4.050
set north_gap      1.890
set row_channels   {6.480 7.020 6.480}
set column_channels {7.992 5.886}

# Deinterleaver pairs: bank 0 and bank 1 of one bit slice face each other across a channel
set pair_channel   8.000
set pocket_margin  2.500
set pair_gap       2.000

# Deskew SRAM of each lane as pair column and place in it, west to east. Lanes 0 to 3 arrive from
# the west, lanes 4 and 6 from the north and lanes 5 and 7 through the strip.
set deskew_places {
  0 {0 0}  1 {0 1}  4 {0 2}  5 {0 3}
  2 {1 0}  3 {1 1}  6 {1 2}  7 {1 3}
}
set deskew_inset   0.800
set deskew_gap     3.700

set tap_distance   25

# Buffers of the out_ pins in the channel between the upper rows, and the rows that they take
set out_bus_buffer BUFx4_ASAP7_75t_R
set out_bus_rows   3
set macro_halo     0.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The top's own flops in two chains, core_clk first, so each chain crosses to the cfg_clk tree
# at most once, behind a lockup latch. The lanes' 24 chains pass from port to lane pin in the RTL.
set scan_chain_groups {
  {core_clk cfg_clk}  {24 25}
}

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

# The routing stages derate less than placement. At 0.25 the global route left single nets over
# gcells that the lanes' west edges block, where vertical channel nets stepped off M7 over a lane.
# At 0.22, run 51 left 3 overflows on one net (net6823) that the crowded strip above the SRAMs sent
# round by lane 0's east edge.
if {$::env(STAGE) in {global_route detail_route}} {
  set layer_adjustment   0.20
}

# No signal routes on M8. It is listed in global routing with no capacity, since the router otherwise
# takes M7 as blocked over the lanes, whose abstract obstructs M1 to M6.
set route_ceiling_layer  M8

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width      0.018
# Straps at twice the lane's density, so that every channel of 4 um or more holds a pair
set m5_strap_width  0.12
set m5_strap_space  0.072
set m5_strap_pitch  4.32
# The pairs stand 4.1 um inside the east edge and 2.3 um inside the west edge. At half a pitch (2.16 um)
# the last pair stood 0.3 um inside the east edge of run 48's die, and the rail vias' M4 pads beside it
# shorted or crowded 12 of the AXI pins' wires on M4.
set m5_strap_offset 2.52
set m6_strap_width  0.288
set m6_strap_space  0.096
set m6_strap_pitch  5.4
set m7_strap_width  0.544
set m7_strap_space  0.2
set m7_strap_pitch  21.6

# Cut pitches that keep the stacked vias to the deck's spacing
set m6_m7_cut_pitch  0.078
set m8_m9_cut_pitch  0.114

# A via stack onto a rail needs its M4 and M5 pads 0.072 um (wide-metal spacing) clear of a block,
# a pin or the outline. A rail nearer than this gets no via, and is kept only where it is fed again
# within the feed span.
set rail_via_keepout  0.1
set rail_feed_span    20.0

# Core M7 pieces in the row channels end this far from the lanes' north and south edges, which
# leaves room for the via stacks onto the lanes' M5 pins
set lane_edge_clearance  0.6
# A piece end moves back to a via array's edge when that keeps it this far from the lane. Run 23
# lost the VSS vias to M8 of the channel between lanes 0 and 1, whose arrays reached 0.07 um past
# the cut.
set lane_edge_minimum    0.4

# Straps of 1 um or more on M8 and M9 need 1 um of spacing. M8 carries no signals and is at most
# 2 um wide, so its pairs fill the layer at that width.
set m8_strap_width    2.0
set m8_strap_pitch    6.0
set m9_strap_width    4.0
set m9_strap_pitch    10.8
set mesh_strap_space  1.0

# In kohm/um at the minimum width, so 0.4 ohm a square as in the sign-off drop analysis
set mesh_resistance   0.01

# SRAM grids as M5 width, space and pitch, and M6 pitch (0 for none). The deskew SRAMs draw the most
# current and get M5 pairs on every M4 bar with M6 straps of their own. M6 is the only horizontal
# layer across the SRAM block, so the bank parts keep sparse M5 pairs and no M6 of their own, which
# leaves the lanes' east pins a way across them.
set sram_grids [dict create \
  $bank_master   {0.12  0.072 2.16 0} \
  $deskew_master {0.216 0.072 1.08 2.16}]
set sram_m7_pitch     5.4

# Micro-bumps, VDD and VSS alternating, on a whole number of M9 pitches. The phase is the first M9
# pair of the columns, and phase 2 puts bumps of both nets over the deskew SRAM row, which draws the
# most current.
set bump_pitch        32.4
set bump_pad          20.0
set bump_phase        2

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density  0.60
set setup_repair   1

# Endpoints that may stay without a timed path, with the reason
set unconstrained_allowed {
  */SE                   "scan_en is free and false-pathed in the functional constraints, and timed in shift mode"
  {scan_out\[[0-9]\]}    "a lane view written without scan chains has no arc to its scan_out pins"
  {scan_out\[1[0-9]\]}   "a lane view written without scan chains has no arc to its scan_out pins"
  {scan_out\[2[0-3]\]}   "a lane view written without scan chains has no arc to its scan_out pins"
}

# Inputs under case analysis, which buffer_ports leaves out
set held_inputs    {scan_mode scan_en}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the branches run on M4 to M7 at 12 to 20
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_tap_cell     BUFx16f_ASAP7_75t_L

# Run of the register trunk along the band west of the tap, in um
set clock_trunk_run    30.0

# Each SRAM's own clock buffer, for its 25 fF clock pins
set clock_sram_cell    BUFx8_ASAP7_75t_L

# Largest side of a register group with a tree of its own, and of an SRAM group on one driver, in um
set clock_group_span       60.0
set clock_sram_group_span  30.0

# Leaf clusters of the register trees, in sinks and um
set clock_cluster_size      12
set clock_cluster_diameter  30

# The clock_mux wrappers map to AO21x1, which is slow on a long root net
set clock_mux_cell     AO21x2_ASAP7_75t_L

# Branch stages in um apart at most, each the largest cell whose run reaches the length given
set clock_stage_spacing  70.0
set clock_stage_cell     BUFx12f_ASAP7_75t_L
set clock_stage_cells {
  40.0  BUFx12f_ASAP7_75t_L
  15.0  BUFx8_ASAP7_75t_L
  0.0   BUFx4_ASAP7_75t_L
}

# About one stage's delay at SS, in ps, and the driver sizes that trim a branch to its target
set clock_stage_delay    20.0
set clock_driver_cells   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# Timing repair after the tree
# ---------------------------------------------------------------------------

# In ps. Hold at the top lost about 27 ps from the placement estimate to the global route, partly
# at the SRAMs of a late clock net, and hold is repaired only after the tree. A margin of 30 ps ran
# out of buffers (RSZ-0060 after 6,164), and 20 ps doubled the hold buffers (4,529) and left the
# global route with overflow, so the margin is 15 ps. Setup lost up to 37 ps from the global route
# to the extracted wires on the deskew slices' read pointers, so the repairs keep 30 ps.
set setup_margin       30.0
set hold_margin        15.0
set shift_hold_margin  15.0

# ---------------------------------------------------------------------------
# Detailed routing and fill
# ---------------------------------------------------------------------------

# Run 18 reached its last eight violations in the 24th iteration and kept them for 40 more (65 minutes).
# Run 24 was down to 32 by the 7th, and from there each iteration took 4 to 10 minutes on a few
# stubborn tiles. The repair stage on routed wires routes again with the same count.
set route_iterations  16

# Each threshold flavour has its own implant, so every row gap takes fill of its neighbours' flavour
set fill_cells        {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# ---------------------------------------------------------------------------
# Routing keep-outs during detailed routing
# ---------------------------------------------------------------------------

# The lane's abstract obstructs M1 to M6 over its whole outline, while M7 stays open over it. Run 32's
# router markers were M6 wire ends up to 0.24 um inside the side margins of lanes 0, 1, 2 and 4, at
# steps of the M7 pitch: vias from M7 wires that ran over a margin down into the channel beside it.
# During each detailed route, M7 is obstructed from each lane's west and east edge to
# lane_m7_keepout um inside it, along the lane's height, so that those wires run over the channel and
# drop there. A trial on run 32's global route ended its first detailed route with 1 violation (the
# notch spacing) where run 32 had 24. In run 34 the routes of three nets still turned from M7 to M2
# just inside the 0.3 um strips (13 sign-off markers), since the global router, which did not see
# them, still counted M7 tracks in its 0.57 um cells that straddle a lane's edge. The strips are
# therefore 0.6 um, more than one such cell, and stand during every whole global route of the top as
# well. A trial on run 34's global route database with both (a whole global route, then the detailed
# route) reached zero overflow and ended its detailed route with 0 violations.
set lane_m7_keepout  0.60

# The die's notch is obstructed on every layer. Runs 26 to 32 each ended with an M2 spacing marker
# at its west face: in run 32, net _03573_ ran on M2 to x = 205.173 um, 0.027 um short of the face at
# 205.2 um, and up a VIA23 onto the M3 track next to the face, whose M2 enclosure stands inside the
# spacing to the obstruction. The vertical layers M3, M5 and M7 are kept off a strip of
# notch_keepout um west of that face, along its height, so that no via lands beside it. Rows end at
# the face behind an end cap, so no cell pin lies in the strip.
set notch_keepout    0.30
set notch_keepout_layers {M3 M5 M7}

# The grid has no shape on a kept-out layer in these strips; one there stops the stage. The
# obstructions exist only while the router runs: the database never holds them.
proc supply_shapes_clear {layer_name strips what} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getTopLayer] getName] ne $layer_name && [[$via getBottomLayer] getName] ne $layer_name} continue
        } elseif {[[$sbox getTechLayer] getName] ne $layer_name} {
          continue
        }
        foreach strip $strips {
          lassign $strip x1 y1 x2 y2
          if {[$sbox xMax] > $x1 && [$sbox xMin] < $x2 && [$sbox yMax] > $y1 && [$sbox yMin] < $y2} {
            error "$what: a supply shape of [$net getName] on $layer_name lies in a kept-out strip"
          }
        }
      }
    }
  }
}

proc lane_m7_keepouts {} {
  global lane_master lane_m7_keepout
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set inside [expr {int(round($lane_m7_keepout * [$block getDbUnitsPerMicron]))}]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set box [$inst getBBox]
    lappend strips [list [$box xMin] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]]
    lappend strips [list [expr {[$box xMax] - $inside}] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $strips] != 16} {
    error "lane M7 keep-outs: [llength $strips] lane edges found, 16 expected"
  }
  supply_shapes_clear M7 $strips "lane M7 keep-outs"
  set created {}
  foreach strip $strips {
    lappend created [odb::dbObstruction_create $block $layer {*}$strip]
  }
  puts "lane M7 keep-outs: [llength $created] obstructions of $lane_m7_keepout um inside the lanes' side edges"
  return $created
}

# The notch is the one obstruction on M3 that reaches the die's east edge from its south edge
proc notch_keepouts {} {
  global notch_keepout notch_keepout_layers
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M3"} continue
    if {[$box yMin] == [$die yMin] && [$box xMax] == [$die xMax] && [$box xMin] > [$die xMin]} {
      lappend notch [list [$box xMin] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $notch] != 1} {
    error "notch keep-outs: [llength $notch] notch obstructions on M3 found, 1 expected"
  }
  lassign [lindex $notch 0] face y1 y2
  set width [expr {int(round($notch_keepout * [$block getDbUnitsPerMicron]))}]
  set strip [list [expr {$face - $width}] $y1 $face $y2]
  set created {}
  foreach name $notch_keepout_layers {
    supply_shapes_clear $name [list $strip] "notch keep-outs"
    lappend created [odb::dbObstruction_create $block [$tech findLayer $name] {*}$strip]
  }
  puts "notch keep-outs: $notch_keepout um west of the notch's west face on [join $notch_keepout_layers {, }]"
  return $created
}

# Every whole global route of the top (the global route and route repair stages) runs with the same
# keep-outs; an incremental one keeps to the guides of the nets that it does not touch
if {[info commands global_route] ne "" && [info commands global_route_unguarded] eq ""} {
  rename global_route global_route_unguarded
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      return [uplevel 1 [list global_route_unguarded {*}$args]]
    }
    set keepouts [concat [lane_m7_keepouts] [notch_keepouts]]
    set failed [catch {uplevel 1 [list global_route_unguarded {*}$args]} message options]
    foreach obstruction $keepouts {
      odb::dbObstruction_destroy $obstruction
    }
    puts "routing keep-outs: [llength $keepouts] obstructions removed after the global route"
    return -options $options $message
  }
}

# Every detailed route of the top (the routing, repair and route repair stages) runs with the
# keep-outs, and they go again when the router ends or stops
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "detail_route" && [info commands detailed_route] ne ""
    && [info commands detailed_route_unguarded] eq ""} {
  rename detailed_route detailed_route_unguarded
  proc detailed_route {args} {
    set keepouts [concat [lane_m7_keepouts] [notch_keepouts]]
    set failed [catch {uplevel 1 [list detailed_route_unguarded {*}$args]} message options]
    foreach obstruction $keepouts {
      odb::dbObstruction_destroy $obstruction
    }
    puts "routing keep-outs: [llength $keepouts] obstructions removed"
    return -options $options $message
  }
}

# ---------------------------------------------------------------------------
# Legalization reach
# ---------------------------------------------------------------------------

# repair_design buffers long nets along their global route, which at the top crosses the lanes on
# M7, so a buffer can land over a lane, where there are no rows. The legalizer looks 500 sites
# and 100 rows away by default: run 34's global route stage stopped (DPL-0036) on a BUFx16f put
# at (149.1, 226.0) um over lane 6's north edge, 57 um above the nearest row below and 35 um from
# the channel beside it. A lane is 109.6 um wide and 50.2 um tall, and the band above the north
# lanes has no rows. The reach is given in um (1,100 by 250, which the tool reports as 20,370 sites
# and 925 rows), more than the die in both directions, so no cell is left unplaced for want of a
# nearer site; a cell still takes the nearest free site. In run 34 the largest move of a stage's
# legalization was 39.0 um (detailed placement) and that buffer moved 32.0 um.
set legalize_reach {1100 250}
if {[info commands detailed_placement] ne "" && [info commands detailed_placement_near] eq ""} {
  rename detailed_placement detailed_placement_near
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement $::legalize_reach
    }
    uplevel 1 [list detailed_placement_near {*}$args]
  }
}
