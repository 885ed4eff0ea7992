.. ===========================================================================
.. rx_lane_cts_grt.rst  Lane clock trees and global route, first trial
.. ===========================================================================

=============================================
Run Record: Lane Clock Trees and Global Route
=============================================

The lane was taken from placement through clock tree synthesis, repair after
the tree and global routing with ``make lane-cts lane-grt`` at commit cec7549
(the stage stamps match that commit's scripts). The trees use BUFx4, BUFx8 and
BUFx12 clock buffers with clock wires estimated on M5, and timing was repaired
at SS and FF together after the tree. Detailed routing was still running at
the time of this record, so no routed figure is given.

1 Clock Trees
=============

The arrivals at the clock pins of the registers, after global routing, are
given below. The spread is that of the arrivals at the register clock pins,
without derates.

==========  ======  =====  ===========  ===========  ===========  ========
Clock       Corner  Sinks  Min (ps)     Mean (ps)    Max (ps)     Spread
==========  ======  =====  ===========  ===========  ===========  ========
core_clk    SS      2403   258.0        265.7        277.8        19.7
core_clk    FF      2403   141.5        146.7        153.0        11.5
rclk        SS      746    142.4        144.1        145.9        3.4
rclk        FF      746    80.7         82.2         83.7         3.1
==========  ======  =====  ===========  ===========  ===========  ========

The rclk tree is far inside its limits (600 ps of insertion, 80 ps of skew in
a lane). The core_clk insertion of about 266 ps at SS is above the plan's
allowance of about 200 ps in a lane, and its spread of 19.7 ps is near the
25 ps share behind the clock gates. OpenSTA's setup skew report, which counts
uncertainty and the clock gates' own pins, reads 141.1 ps for core_clk from
``stage_word[3]`` of the codeword buffer to a clock gate's clock pin; that
path ends on a gate, not a register, and is not a register-to-register skew.

2 Timing and Routing
====================

The slack after the tree and after global routing is given below (5% derates,
propagated clocks, wire estimates from the global route).

==========  ======  ==============  ==============
Corner      Check   After repair    After global
                    (ps)            route (ps)
==========  ======  ==============  ==============
SS          setup   +21.5           +3.9
SS          hold    +28.6           +31.0
FF          setup   +238.1          +232.2
FF          hold    +9.3            +11.3
==========  ======  ==============  ==============

The TNS is 0 in every case. Global routing on M1 to M6 ended with no overflow,
16% of the routing resources used and 91,461 um of wire. The tree added 673
clock buffers and 81 clock inverters (132 um^2), and the cell area without
taps is 2,456 um^2. The SLVT share is 3.2%.

3 Open
======

- Detailed routing, antenna check, fill and the routed timing are not in this
  record.
- The core_clk insertion must come down to the plan's share, or the top's
  target arrival must allow for it (R7).
- The trial has no scan flops; the scan branch is separate.
