.. ===========================================================================
.. rx_codec_place.rst  Top-level die, macros, grid and placement
.. ===========================================================================

=====================================
Run Record: Top-Level Placement
=====================================

The top was taken through synthesis with the lanes as black boxes, floorplan,
power grid, global placement, repair and detailed placement (``make top-place``)
at commit 957787d. The lane is read as its abstract (LEF from the placed lane,
with its obstructions widened to the outline) and its Liberty model, written
one corner a session. The picture is ``rx_codec_placed.png``: lanes in green,
SRAMs in orange, standard cells in blue and the notch in red.

1 Die
=====

OpenROAD took the six-point L outline for both die and core with
``initialize_floorplan``, and made rows only inside it. Pins were placed on the
notch's north face, and global placement kept cells out of the notch. The
tool therefore handles the polygon die, and no blockage stands in for the
notch.

Three tool behaviours needed the scripts' own handling:

- ``place_macro`` moves a lane onto the pin tracks, so the script snaps the
  lane origins itself and rounds the die up to whole rows and sites.
- The default 2 um macro halo of ``tapcell`` deleted the rows in the narrow
  channels, after which global placement diverged (GPL-0305). The halo is 0.
- An M8 and M9 mesh without M7 straps failed with PDN-0179, because M6 and M8
  are both horizontal and the via stacks from M6 to M9 collide with the M8
  straps. M7 straps of 0.544 um on a 21.6 um pitch were added.

2 Figures
=========

The main figures are given below.

==================================  ==================
Figure                              Value
==================================  ==================
die                                 342.04 x 225.99 um
top cells after synthesis           22,413
top cell area after synthesis       2,822 um^2
placed instances (own, with taps)   31,082
cell area placed, without taps      2,900 um^2
placed utilization (project)        49.5%
utilization at freeze, projected    53.8%
core_clk WNS at SS                  +4.8 ps
cfg_clk WNS at SS                   +223.3 ps
rclk0 to rclk7 WNS at SS            +176.4 to +452.9 ps
SLVT share                          3.4% of cells
==================================  ==================

The worst core_clk path starts at ``out_ready``, with its 400 ps of outside
delay, crosses 107 um from the north pin and sets the deinterleaver's bank
state. Registering ``out_ready`` in the RTL would remove it. Before repair was
added after legalization, the same path gave -33.8 ps (run 3 of the table).
Global placement varied between runs with nearly identical inputs (-6.5 and
-51.2 ps at global placement), so the slack of a single run is not a margin.

The top floorplan check (``tests/check_top_floorplan.tcl``) passes. It was seen
to fail on a copy with lane 0 turned R0, one SRAM turned MY and ``out_ready``
moved to the west edge, with four failures and exit status 1. The projected
utilization at freeze differs between the check (53.8%, growth applied to
placed cells including port buffers and ties) and the floorplan's derivation
(51.9%, growth applied to the synthesized cells); the definition is to be made
one.

3 Open
======

- The power grid leaves 18 VDD and 18 VSS rail pieces unconnected at the die
  edge and the notch face, where the rails lose their vias (PDN-0195). The
  power grid stage reports it and does not stop. An inset of the core by one
  row at those faces is the likely fix.
- Shift mode at the top is not timed in the flow, because the lane model is
  written in functional mode.
- The top cell count (22,413) is close to the ceiling of 24,000, and hold
  buffers for the SRAM inputs are still to come.
