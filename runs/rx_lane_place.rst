.. ===========================================================================
.. rx_lane_place.rst  Lane outline and placement
.. ===========================================================================

=====================================
Run Record: Lane Placement
=====================================

The lane was taken through synthesis, floorplan, power grid, global placement,
repair and detailed placement (``make lane-place``) at commit 957787d with
CHIEN_WIDTH 64. Its outline is set by the top's arrangement (see the plan,
section 5.1) at 109.62 x 50.22 um, with a core of 107.46 x 48.06 um.

The main figures are given below.

==================================  ==================
Figure                              Value
==================================  ==================
cells after synthesis               15,758
placed instances (with 716 taps)    15,602
cell area placed, without taps      2,324 um^2
placed utilization                  45.4%
utilization at freeze, projected    57.3%
core_clk WNS at SS                  +33.1 ps
rclk WNS at SS                      +301.3 ps
scan_clk WNS at SS (shift)          +5,523.6 ps
SLVT share                          3.2% of cells
==================================  ==================

The worst core_clk path at width 64 is the root count of ``bch_chien``, from
the error mask register through the population count into ``root_count``.
The worst crossing path, from an elastic buffer entry (rclk) into the
decoder's input register (core_clk), has 116 ps of margin against its 700 ps
bound.

The floorplan check (``tests/check_floorplan.tcl``) passes: utilization
setting and projection, outline, core margin, PHY pins on the west edge on M4
and all others on the south edge on M5, routing layers up to M6 and supply pins
on M6. It was seen to fail on a copy with the utilization setting at 0.70, the
top layer at M7, ``dec_valid`` moved to the north edge and a cell moved into the
pin band, with four failures and exit status 1.

Not run: clock tree, routing, hold, IR drop, DRC. The scan flops are not yet
swapped in, so the 18 ps a path that scan costs on ASAP7 is not in these
figures.
