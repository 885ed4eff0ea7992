.. ===========================================================================
.. rx_lane_cts_grt.rst  Lane clock trees and routing, first trial
.. ===========================================================================

=========================================
Run Record: Lane Clock Trees and Routing
=========================================

The lane was taken from placement through clock tree synthesis, repair after
the tree, global routing, fill, detailed routing and extraction with ``make
lane-final`` at commit cec7549 (the stage stamps match that commit's scripts).
The trees use BUFx4, BUFx8 and BUFx12 LVT clock buffers with clock wires
estimated on M5, and timing was repaired at SS and FF together after the tree.
The netlist has no scan flops. The figures are the flow's own; the sign-off
command has not been run on this database, and no GDS was streamed.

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

After detailed routing and extraction (``final.spef``, read for each corner),
setup is +17.6 ps at SS and +233 ps at FF, and hold +20.3 ps at SS and
+10.2 ps at FF. The register clock arrivals are then 228.8 ps mean with 21.8 ps
of spread for core_clk and 128.3 ps with 2.9 ps for rclk at SS.

The TNS is 0 in every case after repair. Before repair, hold TNS was -75 ps at
SS and -124 ps at FF, and the repair added 25 hold buffers. Global routing on M1 to M6 ended with no overflow,
16% of the routing resources used and 91,461 um of wire. The tree added 673
clock buffers and 81 clock inverters (132 um^2), and the cell area without
taps is 2,456 um^2. The SLVT share is 3.2%.

Detailed routing on M1 to M6 ended with 0 violations after four iterations
(2531, 372, 214, 3, 0), 66,318 um of wire and 157,263 vias, and nothing above
M6. It took 44.5 minutes at 4 threads and 6.9 GB, against under a minute for
each of the tree, repair, global route and final stages. The antenna check
reports nothing, but the kit has no antenna rules, so it shows nothing either.

3 Open
======

- core_clk insertion is 229 ps at SS after routing, above the plan's share of
  about 200 ps in a lane. About two fewer tree levels are needed, or the top's
  target arrival must allow for it (R7).
- Hold at FF is +10.2 ps, which is the repair margin; flat timing reads hold
  inside a lane 4 to 6 ps worse than the lane alone.
- Detailed routing is slow for 15,700 cells and its cause is not known.
- The trial has no scan flops; the scan branch is separate. Shift mode after
  the tree, GDS and the sign-off run were not done.
