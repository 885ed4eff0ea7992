.. ===========================================================================
.. rx_codec_run26.rst  Top runs 26 to 28, the repair round on routed wires
.. ===========================================================================

===============================================================
Run Record: Top Runs 26 to 28, the Repair Round on Routed Wires
===============================================================

Run 26 is the repair stage with the recovery from DRT-1231 that run 25
lacked, a step that takes feed stages out of a late lane core_clk branch,
and the delay of early top registers. Its first attempt, on run 25's routed
database, routed the round over the old wires and held 366 router
violations, so the stage now routes the whole die again from the updated
guides. The machine was then replaced, and run 26 is the rebuild of lane and
top from commit 44cdde1 with that stage. Run 27 is the repair stage of commit
8150d37 on run 26's routed database, and run 28 a route repair stage on
run 27's repaired database.

1 First Attempt, Routed over the Old Wires
==========================================

The first attempt ran the repair stage of commit 44cdde1 without its removal
of the signal wires on run 25's routed database, by ``make top-views
THREADS=13`` on the machine that built run 25.

The lane branch step read the extracted SS arrivals at the lanes' core_clk
pins: lane 1 at 247.0 ps against a median of 224.0 ps, so
core_clock_lane1_feed3 was taken out. The early register step gave
row_data[0]_reg two stages. The repair took setup at SS from -19.0 ps to
+21.1 ps on its own estimates and added 531 hold buffers.

The detailed route of the round stopped twice with DRT-1231, on
u_counters.low_near[0][14]_reg/D and then on u_deskew.position[8]_reg/SE. The
stage's recovery removed each cell's wires and routed again, about 30 minutes
an attempt. The third attempt ran to its end but held 366 violations from its
fourth iteration to its sixteenth (99 shorts, 215 spacing), many of them
against VDD, VSS and clock nets in the channel between lanes 0 and 1
(x = 70 to 110 um, y = 50 to 58 um). The stage's timing summary on that
database read setup +10.5 ps at SS and hold +10.9 ps at FF, with 12 slew or
capacitance misses left.

``make measure-clock-insertion`` on views written from that database read,
flat with derates at SS, 509.0 ps of insertion and 114.4 ps of skew (135.4 ps
in run 25), between a lane 1 word_data register (509.0 ps) and the top's
s_axi_rdata[25]_reg. The top's earliest core_clk register came at 389.4 ps
once row_data[0]_reg had its stages. Lane 1's branch gained only about 6 ps:
the merged wire from feed2 to feed4 is 85 um long and takes 29.9 ps, and
lane 1's pin still reads 261.1 ps against lane 0's 243.4 ps, its channel
wires being slower per um than lane 0's.

Since the router of a new session goes over the whole die in any case, the
stage now removes every signal wire after the round's placement and routes
from the updated guides (commit 44cdde1).

2 Rebuild on a New Machine
==========================

The machine was replaced before the second attempt ended, so the lane and
the top were built again from commit 44cdde1. ``make lane-views THREADS=8``
took 45 minutes (the detailed route 38 minutes, clean) and reproduced
run 17's lane: setup +23.2 ps at SS and hold +5.3 ps at FF in the flow's
final report. The full ``signoff run signoff/rx_lane.toml -j 2`` on these
views gave SIGNOFF PASS (28 checks passed) with run 17's figures (setup
+23.2 ps, hold +5.3 ps, 2,837.8 um^2 of cells, 78,448 um of wire).

The top was then built by ``make top-views THREADS=13``. The floorplan to
the tree took 11 minutes and the global route 6 minutes; it reached overflow 0
with 373,460 um of wire. Unlike the lane, the top did not repeat run 25's
figures at global route: after the stage's repair, setup at SS read +11.9 ps
(-29.2 ps in run 25) and hold at FF -0.1 ps (-3.9 ps).

The detailed route took 46 minutes and ended its 16 iterations with 24
violations (17 shorts and 7 spacings, 26 in its last iterations): 19 on M4
to M6 where the vertical channel at x = 113.7 to 118.7 um meets the lanes'
edges, and 5 M4 spacings at the west edges of bank SRAMs (x = 116.1, 159.6
and 205.1 um). Its
extracted timing read setup +15.9 ps at SS, hold -10.7 ps at FF and 26 pins
over the slew or capacitance limits.

3 Repair Round of Commit 44cdde1
================================

The repair stage (26 minutes) took core_clock_lane1_feed3 out (lane 1 at
241.7 ps against a median of 225.2 ps), gave row_data[0]_reg two stages
(402.9 ps against a mean of 441.0 ps), resized 7 cells on the setup paths,
added 462 hold buffers and repaired 16 nets for slew with one buffer and one
resize. It then removed the wires of all 26,376 signal nets and routed the
die again from the guides: 1,073 violations after the first iteration, 70
after the second and 3 at the end, the three M4 spacings at the bank SRAMs'
west edges. Its extracted timing read setup +32.1 ps at SS and hold +13.5 ps
at FF, with 21 pins over the slew limit.

``signoff run signoff/rx_codec.toml -j 8`` on its views gave SIGNOFF FAIL
with 25 checks passed. Setup and hold passed in every mode and corner, so
the rx_codec:slack row failed as stale. Still failing or open:

- routing: the three M4 spacings, and 28 nets on M8, above the top signal
  layer M7. The repair stage had set the global router's ceiling layer M8
  as the top routing layer and left it so for its whole-die detailed route;
  the first detailed route sets M7 again before it routes.
- drc: one M8.S.5 marker at (184.26, 50.72) um, on one of those M8 nets.
- electrical: 21 pins over 0.32 ns at SS (worst place6428/A, 0.385 ns), 2 at
  TT. The drivers are BUFx2, BUFx3, INVx1 and AND2x2 cells on nets of 35 to
  280 um. repair_design in the stage sizes by the resizer's own wire
  estimates (here wire load models, EST-0027), under which these nets meet
  the limit; the global route's estimates saw one of them.

The project's measurements on these views (``make measure``, without the
IR sum) read:

=========================================  ===================  ===================
Measurement                                Run 25               Run 26, commit 44cdde1
=========================================  ===================  ===================
flat func setup, SS                        -109.8 ps, 5         -19.2 ps, 2
flat func hold, FF                         -11.5 ps, 24         met
flat shift hold, FF                        -8.2 ps, 68          met
core_clk and cfg_clk insertion, SS         515.4 ps             503.6 ps
skew across the hierarchy, SS              135.4 ps             109.3 ps
Gray buses, SS (worst delay, spread)       not run              256.3 ps, 103.9 ps
SLVT share, whole                          3.2%                 3.2%
top utilization                            51.2%                51.4%
=========================================  ===================  ===================

The flat setup misses are the chain inputs scan_in[19] into lane 6 and
scan_in[7] into lane 2, each ending at the lane's u_locked_sync.meta_reg, one
of its earliest core_clk sinks. Sign-off reads the same two paths at the lane
pins as +54.5 ps and +49.4 ps: the lane's Liberty view is 49 to 74 ps better
than flat timing through the lane's netlist on its chain inputs. The skew pair
is a lane 3 word_data register (503.6 ps late) and the top's
s_axi_rdata[10]_reg (388.1 ps early): lane 3's branch arrived 10 ps after the
lanes' median, under the 30 ps that the stage took as one stage. The top's
registers lie within 11.4 ps of their mean at SS on the stage's figures, so
the remaining skew is the lanes' own spread from pin to register (221.2 to
243.9 ps at SS) with the 5% derates on about 500 ps of insertion.

4 Run 27, Repair Round of Commit 8150d37
========================================

Run 27 is the repair stage of commit 8150d37 on run 26's routed database
(``make top-views THREADS=13``, 29 minutes to the repaired database). Against
run 26's round it sets the signal layers back to M7 before its detailed
route, sizes up the drivers of the pins that the extracted timing finds over
the slew limit, takes a feed out of a lane branch for each 15 ps that it lies
behind the median instead of each 30 ps, and repairs the lanes' chain inputs
80 ps later than their 400 ps budget (the constraints' figure comes back
after the repair). A round of commit e20119c, without the chain input step,
was stopped after two minutes once that step was written.

The stage sized up 15 drivers (BUFx2 to BUFx3, INVx1 to INVx2, AND2x2 to
AND2x4, among them the port buffers input785 to input880); the flop
u_deskew.g_slice[1].u_slice.data_q[16]_reg has no stronger scan twin outside
the cells barred from repair and kept its size. It took core_clock_lane1_feed3
and core_clock_lane3_feed2 out (lane 3 at 235.2 ps against a median of
225.2 ps), gave row_data[0]_reg two stages, resized 97 cells on the setup
paths (67 up, 30 to a faster threshold voltage) against 14 endpoints below
zero under the 80 ps (worst -73.1 ps), and added 494 hold buffers. The
whole-die route went from 11,695 violations to 21 after 14 iterations, the
last six at 21. Its extracted timing read setup +11.3 ps at SS and hold
+13.4 ps at FF under the constraints.

``signoff run signoff/rx_codec.toml -j 8`` on its views gave SIGNOFF FAIL
with 26 checks passed; DRC, LVS, equivalence, the gate-level runs, IR drop and
the mutants pass. Setup (+9.8 ps at SS, scan_in[7] into lane 2) and hold
(+13.4 ps at FF, the chain link from a bank SRAM's write data register
into row_data[0]_reg/SI) pass in every
mode and corner, so the rx_codec:slack row failed as stale and is removed.
Still open:

- routing: 21 violations. 18 lie where top wires meet the lanes' edges in the
  vertical channel between the lane columns: x = 113.7 um at lanes 1 and 2
  (M6 end-of-line and spacing) and x = 118.7 um at lanes 4 and 6 (M6 shorts
  and spacings, and shorts on M2 to M5 where net5617 enters a lane 4 pin at
  (119.1, 125.4) um). Three are the M4 spacings at the bank SRAMs' west edges
  of run 26 and one an M2 spacing of scan_out[4] at (205.2, 63.4) um. With M8
  open, run 26's round had none at the lanes' edges; under M7, as in the first
  detailed route (19 there), the channel's M4 to M6 wires run against the
  lanes' obstructions.
- electrical: 2 pins at 0.3251 ns against 0.32 ns (place6460/A and
  _21991_/B). Their net was under the limit in the stage's extraction before
  its whole-die route, so the sizing did not reach it.

The 12 nets of the 21 violations lost their wires and were routed again in
an OpenROAD session of their own on run 27's database (outside make, 7
threads): 198 violations after the first iteration, 16 after the eighth and
15 after the ninth, when it was stopped, so this is not the way to the last
violations.

The project's measurements on run 27's views read:

=========================================  ===================  ===================
Measurement                                Run 26               Run 27
=========================================  ===================  ===================
flat func setup, SS                        -19.2 ps, 2          -43.7 ps, 1
flat func hold, FF                         met (+5.3 ps)        met (+5.3 ps)
flat shift hold, FF (SS met)               met (+1.0 ps)        met (+2.3 ps)
core_clk and cfg_clk insertion, SS         503.6 ps             512.0 ps
skew across the hierarchy, SS              109.3 ps             117.8 ps
skew across the hierarchy, FF              75.1 ps              85.4 ps
rclk insertion and skew in a lane, SS      431.3 ps, 17.7 ps    431.0 ps, 17.7 ps
Gray buses, SS (worst delay, spread)       256.3 ps, 103.9 ps   256.3 ps, 103.9 ps
Gray buses, FF (worst delay, spread)       125.4 ps, 53.9 ps    125.4 ps, 53.9 ps
SLVT share, top and whole                  5.0%, 3.2%           5.1%, 3.2%
top utilization                            51.4%                51.4%
IR sum, VDD and VSS                        not run              1.97%, 1.89%
=========================================  ===================  ===================

The chain input step cleared the flat misses of scan_in[19], [4], [20] and
[14], but scan_in[7] into lane 2 went from -11.0 ps to -43.7 ps: the repair
sized its top buffers up to BUFx12f on the old wires, and the whole-die route
then laid the net from place6667 to place6666 anew, where it takes 150.6 ps.
Sign-off reads the path +9.8 ps at the lane pin. Lane 3's branch, which lost
its feed2, came out 8.4 ps later than in run 26, not earlier (512.0 ps against
503.6 ps at its latest register), and lane 1's, which lost the same feed as
in run 26, 6.6 ps later: the merged wire of a removed feed does not give back
a fixed share of the stage, and the whole-die route moves a branch's arrival
by several ps from round to round.

5 Run 28, Route Repair Stage
============================

Run 28 is a stage of its own after the repair round (flow/route_repair.tcl,
``make top-views THREADS=13`` from commit 345aadd), on run 27's
repaired database. It takes the repair stage's procedures, extracts the
routed wires, sizes up the drivers of the pins over the slew or capacitance
limit and routes again, over the wires of all other nets, only the nets of
those cells and the 12 nets of the repair round's router violations. The
stage took 25 minutes.

It sized place6461 up from BUFx2 to BUFx3 (the driver of run 27's two slew
misses), which moved the pins of 2 nets. The router went from 219 violations
after its first iteration to 13 after its fourteenth (219, 111, 109, 22, 19,
then 18 to 13). Its extracted timing read setup +11.5 ps at SS and hold
+13.4 ps at FF, with 2 pins still over the slew limit.

``signoff run signoff/rx_codec.toml -j 8`` on its views gave SIGNOFF OPEN:
27 checks passed, among them setup (+9.9 ps at SS) and hold (+13.4 ps at FF),
DRC, LVS, IR drop (VDD 1.65%, VSS 1.56% at the top) and the mutants (26 of
30, control 18 of 20), and every item that does not pass is under a pending
row. Still open:

- routing: 13 violations, 9 of them where top wires meet the lanes' edges
  (M6 at x = 113.7 um at lanes 1 and 2 and at x = 118.7 um at lanes 4 and 6,
  one M4 spacing of the lane 3 branch at lane 4), the three M4 spacings at the
  bank SRAMs' west edges and the M2 spacing of scan_out[4].
- electrical: 2 pins at 0.3204 ns and 0.3201 ns against 0.32 ns
  (place6428/A and _21992_/A, on the net of place6429, which run 27's repair
  had sized up to BUFx5). The sizing reads the wires before the stage's own
  route, which lays the nets of the sized cells anew.

The project's measurements on run 28's views read as run 27's within 1 ps,
apart from the routing: flat func setup at SS -44.6 ps (scan_in[7] into lane
2), flat func hold at FF +5.3 ps, flat shift hold at FF +2.1 ps, core_clk
insertion 512.2 ps and skew 118.0 ps at SS (321.5 ps and 85.7 ps at FF), rclk
at most 431.0 ps with 17.7 ps of skew in a lane, the Gray buses 256.3 ps and
103.9 ps at SS at worst, SLVT 5.1% of the top's cells and 3.2% of the whole,
and top utilization 51.4%.

6 Open Work
===========

- Routing at the lanes' edges: the lane's abstract obstructs the whole lane
  on M1 to M6, up to its edges, and its pins sit on those edges (36 on M4 at
  the west edge, 35 on M4 at the east edge, 73 on M5 at the south edge and 8
  on M6 at the north edge). The vertical channel between the first and second
  lane columns is 5.0 um wide (x = 113.70 to 118.70 um), so the M4 pins of two
  lanes face each other across it, and the violations are M6 and M2 to M5
  wire ends and via enclosures that reach up to 0.46 um into a lane as the
  router drops to those pins. A lane abstract whose obstruction stops short
  of its pins, or a wider channel, needs a new global route of the top.
- The route repair stage can run more than once, and its sizing can leave a
  margin under the slew limit for the wires that its own route lays anew.
- Skew across the hierarchy: the lanes' own spread (221.2 to 243.9 ps from
  pin to register at SS) under the 5% derates leaves little room. The top's
  target arrival, now balanced on the lane's Liberty insertion, could follow
  the lanes' registers instead; that is a change to the tree stage.
- The lanes' chain inputs in functional mode: sign-off's budget at the lane
  pins is 49 to 74 ps looser than flat timing. The repair on estimated
  wires cannot hold a long net's delay through a whole-die route; buffers
  placed along those nets at global route would.
