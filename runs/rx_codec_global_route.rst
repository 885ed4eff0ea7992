.. ===========================================================================
.. rx_codec_global_route.rst  Top global route over the lanes (R17)
.. ===========================================================================

========================================
Run Record: Top Global Route (R14, R17)
========================================

With the deskew SRAMs between the pair rows, the top still overflowed over the
upper lanes (runs/rx_codec_floorplan_study.rst). This record gives the cause
and the three changes that brought the global route to zero overflow. The
probes of sections 1 and 2 ran on scratch placements of the top with a lane
view written from the placed lane (no parasitics) and with edited copies of
the scripts outside the repository, with 10 congestion passes; they cannot be
rebuilt from the repository. Section 3 is the build from the committed
scripts.

1 Top Layer Over the Lanes
==========================

The lane's abstract obstructs M1 to M6 over its whole outline, so only M7
crosses a lane. The router's resource table showed M7 at half the value that
it has with one more layer in range, because it takes the top routing layer as
blocked over a block that obstructs the layer below it::

  Layer     Direction    Original Resources (M2-M7)    (M2-M8)
  M7        Vertical                 460597            964316
  M8        Horizontal                    -            541335

M8 is now listed in global routing with an adjustment of 1.0 (no capacity), so
M7 opens over the lanes while no net is given M8. Detailed routing keeps to
M2 to M7. Even so, the router counts M7 at 964,316 against 5,344 tracks over
about 400 gcell rows (2.1 million), less than half, and the 25% derate left
about three tracks a gcell column over a lane. M7 over the lanes carries only
straight wires, so it is no longer derated.

2 Output Pins at the North Edge
===============================

The 260 out_ pins stand on M7 at the north edge over lanes 3, 6 and 7, whose
tops were 0.19 um below the edge, inside the last gcell row. Routed alone
(every other net left out), the 260 pin nets overflowed by 823: nets whose pin
lay within about 15 um of a column channel climbed in the channel and then
jogged east or west over the lane on M6, where a lane leaves no capacity::

  violation type: Horizontal congestion
        srcs: net:out_data[237]
        comment: capacity:0 usage:1 overflow:1
        bbox = (201.7800, 223.4400) - (202.3500, 224.0100) on Layer -

The router's own count showed free M7 capacity in those columns after the
route, so the jogs came from its choice of path, not from a full column. The
probes are compared below.

=====================================================  ==========  ===========
Case (scratch placements, 10 passes)                   Nets        Overflow
=====================================================  ==========  ===========
M8 in range, M7 derated 25%                            all         995
and M7 not derated                                     all         456
buffer driving only its pin, under it                  all         1,090
pins spread over lanes 6 and 7                         all         784
the CUGR router instead                                all         10,364
M8 in range, M7 derated 25%                            out_ only   823
and M3, M5, M7 blocked in the column channel           out_ only   488
die raised by 0.57, 0.81 and 1.14 um                   out_ only   35, 83, 20
north gap of 1.08 um with no rows                      out_ only   147
north gap and M7 not derated                           out_ only   0
north gap and M7 not derated                           all         33
=====================================================  ==========  ===========

A north gap of 1.08 um (four rows) above the upper lanes gives the router free
gcell rows beside the pins. The gap has no rows, since rows there formed a
channel that the grid could not feed (PDN-0179). The die grows from 225.99 to
227.07 um, which lowers the top's utilization by about one point. The notch is
sized on the lane rows, so the strip stays 17.06 um. The out_ pins are spread
over the free M7 tracks between the straps, and each has a BUFx4 in the
channel between the upper rows, right below it, driving the pin and the
output register's hold path.

3 Build
=======

The top was built with ``make top-views THREADS=8`` from commit 3ea7aa0 on the
lane of run 13. The first global route ran 16 of its 30 passes and ended with
zero overflow on every layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M7              971489        124767           12.84%             0 /  0 /  0
  M8                   0             0            0.00%             0 /  0 /  0
  Total          2800758        606852           21.67%             0 /  0 /  0

With the global route's wires the timing fell from the placement estimates, as
listed below (flow's figures, lane as its Liberty view).

===================================  ============  ============  ==============
Stage                                Setup SS      Hold FF       Overflow
===================================  ============  ============  ==============
after the tree and repair            +5.4 ps       +6.7 ps       -
global route, before repair          -192.9 ps     -24.6 ps      0
global route, after setup repair     -67.0 ps      -17.0 ps      0
===================================  ============  ============  ==============

The worst setup paths after the repair are long nets with detours across the
strip, such as lane 1's stat_locked to the register port (a 114 um net whose
buffer took 483 ps before repair), and scan_out[4] from lane 1. The hold
misses are mostly chain links (SI pins) in functional mode. A first build that
also repaired hold after the global route was stopped after 50 minutes in that
repair, which routed each hold buffer again on its own; hold is now left to
the routed database. The detailed route keeps to M2 to M7: its first pass put
no wire on M8 and left 10,790 violations. The passes that followed brought
them down as listed below, at about 11 minutes a pass on 8 threads; when this
record was written the route was still running, with 26 violations left after
22 passes (after pass 11 there were 45, shorts on M2 to M7, 16 of them on M6).

==============  ==========================================================
Passes          Violations after each pass
==============  ==========================================================
0 to 5          10,790, 1,678, 1,275, 164, 128, 121
6 to 11         106, 105, 94, 58, 58, 45
12 to 21        39, 39, 39, 39, 39, 53, 34, 34, 26, 26
==============  ==========================================================

No routed top, top GDS, top views or top sign-off run exists yet. The routed
database, a hold repair on it, the final parasitics and the sign-off run of
the top are the next steps.
