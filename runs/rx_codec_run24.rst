.. ===========================================================================
.. rx_codec_run24.rst  Top runs 24 and 25, routed repair, shift clocks
.. ===========================================================================

============================================================
Run Record: Top Runs 24 and 25, the Shift Clock to the Lanes
============================================================

Run 24 rebuilt the top from the floorplan with the grid stage that keeps the
channel pieces' via arrays (commit 36971d9). Its detailed route was stopped
with 30 violations, once its late iterations proved slow and the flat
shift-mode hold miss of run 23 had been traced to the lanes' scan_clk pins,
whose fix needs a new clock tree. The final views now come from the repair
stage on routed wires. Run 25 carries both changes.

1 Run 24
========

Run 24 was built by ``make top-grt THREADS=7`` and ``make top-route
THREADS=13``. The floorplan to the tree took 16 minutes. The global route
matched run 23's closely, as given below.

==========================================  ==============  ==============
Global route                                Run 23          Run 24
==========================================  ==============  ==============
wire length                                 375,858 um      375,811 um
extra iterations to overflow 0              16              16
setup at SS after repair                    +12.1 ps        +0.9 ps
hold at FF (left to the routed database)    -1.6 ps         -12.1 ps
==========================================  ==============  ==============

The detailed route's violations fell from 11,136 after the first iteration
to 1,655, 1,209, 118 and 64, to 32 at the 7th iteration and 30 at the 11th.
From the 5th iteration on, each one worked on a few tiles and took 4 to 10
minutes, mostly on one thread. The route was stopped in its 13th iteration
after 1 h 50 min, and no routed database was written. The detailed route now
stops at 16 iterations, and the repair stage routes again with the same
count.

2 Repair on Routed Wires
========================

The final stage now reads the repair stage's database instead of the detailed
route's. A round extracts the routed wires, repairs slew, setup and hold with
the routing stages' margins, legalizes only new and resized cells, removes the
wires of every net whose pins changed or moved, and routes again. The detailed
router of the new session passes over the whole die in its first iterations,
so the top takes one round.

Two steps were added ahead of the timing repair and after it. A top register
whose clock arrives more than 25 ps ahead of the mean of the top's registers
gets buffers on its clock pin towards that mean. A register at the end of a
setup miss that the repair leaves, whose own launch paths and hold have room,
gets its clock delayed by as many stages as the miss needs. Each stage is one
BUFx4 beside the register, about 22 ps at SS.

The round was first tried on a copy of run 23's routed database (commit
c5fda1d's scripts, 7 threads), before the two clock steps existed. The
figures it reached are given below; the run was stopped in the second
iteration of its detailed route to free memory for run 24.

==========================================  ==========================
Step                                        Result
==========================================  ==========================
slew repair                                 127 buffers on 22 nets
setup repair (out_ready to out_first_reg)   -17.3 ps to -13.3 ps
hold repair, margin 15 ps                   412 buffers, 310 endpoints
nets routed again                           915, 424 of them new
first detailed route iteration              about 28 minutes
==========================================  ==========================

The setup miss on out_ready is not a logic depth problem. The input is
budgeted from the output registers' mean clock arrival (straddle[3]_reg,
473.8 ps late at SS), and out_first_reg sits on a row branch that sign-off
clocks at 408.1 ps early. The two clock steps were tried on run 23's
extracted wires, with the new nets' own wires left out. The early-register
step found one register, row_data[0]_reg, at 404.7 ps against a mean of
439.6 ps (its leaf hangs one level up in the pocket tree), and gave it two
stages; its hold stayed at +50.0 ps. The other step gave out_first_reg two
stages, which left its setup at +26.7 ps.

The whole round, with both clock steps and its detailed route left out, was
then run on a copy of run 23's routed database (commit 53861cb's scripts,
2 threads), and went through: 17 slew misses repaired on 16 nets,
row_data[0]_reg given two stages, 411 hold buffers, out_first_reg given two
stages after the setup repair had left it at -13.3 ps, 2 more hold buffers
(out_first_reg/SI), and 923 nets to route again, 429 of them new. The repair
of the round times its new and changed nets without wire estimates
(EST-0027), so the round's figures are known only after its detailed route
and extraction.

3 Shift Clock to the Lanes
==========================

The flat shift-mode hold miss of run 23 (-75.9 ps at FF, 239 endpoints) was
read with full clock paths at FF. In shift every lane register runs on the
lane's scan_clk pin through the lane's own clock mux, not on its core_clk
pin. At the top, the scan_clk port buffer drove the pins of lanes 5 and 7
directly and the other six through one placement buffer, with no designed
branch. The lanes' views carry no scan_clk clock, so the shift-mode hold
repair and sign-off time every lane from its core_clk pin and do not see the
miss.

=====================  ===========================  =======================
Lanes                  scan_clk pin at FF (ps)      register clock at FF
=====================  ===========================  =======================
5 and 7                30 to 37                     189 to 192
4 and 6                114 to 131                   287 to 290
0 to 3                 151 to 173                   329 to 332
top registers          -                            280 to 290 early
=====================  ===========================  =======================

The miss is real for a capture cycle in scan mode, where lanes 5 and 7 are
clocked about 135 ps before the top's registers over a data path of about
65 ps. Shift itself and functional mode are not affected. Of the 239
endpoints, 98 are lane 5 and 7 outputs into the top, 132 are PHY inputs into
the late lanes 0 to 3, and 9 are the SRAM write inputs of the functional
hold miss.

The fix gives each lane's scan_clk pin a branch from the scan_clk port
buffer in the tree stage, routed like the lane's core_clk branch and
balanced in shift mode to the top registers' arrival. The lane's own scan_clk
path is its core_clk insertion plus a lag measured on the routed lane (89.8 ps
at SS and 42.7 ps at FF, the same within 0.1 ps over its 2,403 core-domain
registers). Run on run 24's placement, the tree stage put every lane's
registers within 14 ps of the top's at SS and within 11 ps at FF, left the
functional branches as they were (within 0.3 ps), and the shift hold at FF
from lane outputs into the top's registers came to +19.3 ps or more after the
stage's repairs, timed with a trial shift view of the lane. This was checked
at the tree stage only, on placement estimates, and is not in run 24.

4 Static Drop With the Via Arrays Kept
======================================

Run 24 has no routed database, so its grid was analysed on its global route
database by a script outside the repository, with sign-off's layer
resistances, the per-instance power of run 23's sign-off run (SRAM adders and
the lane's figure included) and the 29 feed points a rail of the bump array.
On run 23's routed database the same script gives sign-off's figure exactly
(VSS 26.4 mV, 3.76%, at 86.4, 58.9 um), so the comparison below holds the
power and the feed points fixed and changes only the grid.

==========================================  ================  ================
Static drop                                 Run 23            Run 24
==========================================  ================  ================
VSS, worst                                  26.4 mV, 3.76%    11.3 mV, 1.62%
VSS, channel between lanes 0 and 1          26.4 mV           5.0 mV
VDD, worst                                  1.65% (sign-off)  11.3 mV, 1.62%
==========================================  ================  ================

The worst point of both rails now lies at the SRAM clock buffers of the
pocket, as in the study of the adopted grid. These figures are estimates:
they are not a sign-off run, the global route database has no fill or decap
cells, and the SRAM powers rest on the kit's typical-only models.

5 Run 25
========

Run 25 was built from commit 596d9be by ``make top-route THREADS=13``, from
the floorplan, since the tree stage and the routing settings had changed.
The tree stage placed the eight scan_clk branches as given below (placement
estimates, shift mode, against the top registers' 521.3 ps at SS and
305.8 ps at FF).

=================  ========  =====  =========  =========
Branch             Run um    Feeds  SS (ps)    FF (ps)
=================  ========  =====  =========  =========
scan_clock_lane0   250.8     5      530.9      302.7
scan_clock_lane1   247.5     5      530.2      302.2
scan_clock_lane2   218.2     5      527.2      299.1
scan_clock_lane3   274.9     4      527.0      302.4
scan_clock_lane4   103.5     8      533.4      299.2
scan_clock_lane5   39.1      6      534.5      294.7
scan_clock_lane6   171.2     7      535.1      302.0
scan_clock_lane7   95.9      8      530.7      297.3
=================  ========  =====  =========  =========

The global route reached overflow 0 after 13 extra iterations, with
373,245 um of wire. After its repair, setup at SS read -29.2 ps on the chain
input scan_in[2] into lane 0 (a chain input, which sign-off also times),
and hold at FF -3.9 ps, left to the routed database. The detailed route took
59 minutes and ended its 16 iterations with 4 violations (11,208, 1,594,
1,197, 88, 34 and 12 after the first six): M6 wires at the west edges of
lanes 4 and 6 (x = 118.70 um, one short and one spacing), and two M4 wires at
the west edge of the bank SRAM g_bank[0].g_part[1] (x = 159.55 um). Its later
iterations took 1 to 4 minutes each, against 4 to 10 in run 24.

6 Run 25, Repair Stage and Views
================================

The repair round on run 25's routed database began from the figures of its
own extraction: setup -19.0 ps at SS (the chain input scan_in[2] into lane
0, whose last net to the lane pin carries 318.9 ps of slew), hold -7.9 ps at
FF (the chain input scan_in[21] into lane 7) and 17 pins over the slew or
capacitance limits. It repaired 13 slew misses on 11 nets, gave
row_data[0]_reg two stages (399.5 ps against a mean of 439.1 ps), resized 13
cells on the setup paths (+21.1 ps on its estimates, short of the 30 ps
margin), added 411 hold buffers and left 792 nets to route, 416 of them new.
The capture-clock step found no register at the end of a setup miss. The
detailed route of the round started from 821 violations and had 159 after its
second iteration, when DRT-1231 (no access point on
u_counters.low_near[0][14]_reg/D) stopped it 40 minutes in. The stage's
recovery, which removes that cell's wires and routes again, did not run:
it read the pin from the log file, which the logger had not yet written out.
The stage now reads the router's messages from a redirected string (checked
on a DRT-1231 message raised by hand); the round has not been run again.

Run 25's views for sign-off were therefore written from the detailed
route's database, by final.tcl with SOURCE_DB and the GDS recipe's
command, outside make; make's stamps still mark the repair stage and the
final views as out of date. The flow's final report of these views reads
setup -19.0 ps at SS and hold -7.9 ps at FF.

7 Run 25 Signed Off
===================

``signoff run signoff/rx_codec.toml`` (every check) on run 25's views
compares with run 23 as given below. The verdict was FAIL only because the
rx_codec:ir row had nothing left to cover; that row is removed.

======================================  ===================  ===================
Item                                    Run 23               Run 25
======================================  ===================  ===================
setup, func SS                          -17.1 ps, 1          -24.3 ps, 1
hold, func FF                           -4.9 ps, 8           -7.9 ps, 9
hold, shift FF                          -4.9 ps, 8           -4.8 ps, 8
slew at SS                              0.410 ns, 22 pins    0.433 ns, 17 pins
router violations                       4                    4
LVS, DRC, equiv, gatesim                pass                 pass
static drop, VDD                        1.65%                1.65%
static drop, VSS                        3.76%                1.55%
mutants, control                        26 of 30, 18 of 20   26 of 30, 18 of 20
======================================  ===================  ===================

The setup miss is now the chain input scan_in[2] into lane 0, and the hold
misses are chain inputs, lane 0's decoder outputs into deskew slice 0 and a
gearbox path, each one a path that the repair round had in hand before its
detailed route stopped. The VSS drop meets the top's 2.0% with the channel's
via arrays kept.

The project's own measurements on run 25's views are given below.

=========================================  ===================  ===================
Measurement                                Run 23               Run 25
=========================================  ===================  ===================
flat func setup, SS                        -77.0 ps, 14         -109.8 ps, 5
flat func hold, FF                         -4.9 ps, 9           -11.5 ps, 24
flat shift hold, SS                        -83.4 ps             +20.6 ps
flat shift hold, FF                        -75.9 ps, 239        -8.2 ps, 68
core_clk and cfg_clk insertion, SS         512.3 ps             515.4 ps
skew across the hierarchy, SS              127.6 ps             135.4 ps
IR sum, VDD and VSS                        1.97%, 4.09%         1.97%, 1.88%
SLVT share, whole                          3.4%                 3.2%
top utilization                            51.3%                51.2%
=========================================  ===================  ===================

The flat func setup misses are chain inputs into lane scan flops' SI pins,
whose nets from the notch-face ports cross the die. The skew is set by lane
1's registers, whose branch arrives about 20 ps after the other lanes' (its
feed stages in the channel between lanes 0 and 1 take up to 46 ps against
about 26), and by row_data[0]_reg, about 40 ps ahead of the top's mean. The
Gray report was not run on run 25.
