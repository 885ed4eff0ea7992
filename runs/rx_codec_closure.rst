.. ===========================================================================
.. rx_codec_closure.rst  Top closure changes after run 18, runs 19 to 23
.. ===========================================================================

=====================================================
Run Record: Top Closure Changes After Run 18
=====================================================

Run 18 left the top with five far-lane scan outputs and twelve deskew
endpoints short of setup, slew on the scan_mode net, eight router violations
and 4.24% of static drop against the top's 2.0%. The changes below answer
those causes. Runs 19 to 21 took them to global route, where each stopped with
overflow (GRT-0116), so no routed top came out of them. A fourth build
(run 22) without the tighter implementation slew limit was started from the
same scripts otherwise, and stopped the same way (section 5). The cause was
the SRAM M6 straps over the bank parts (section 6). Run 23, with dense SRAM
grids on the deskew SRAMs only and a routing derate of 0.22, routed with four
violations and reads -17.1 ps of setup and -4.9 ps of hold in sign-off
(section 7).

1 Changes
=========

The changes, their cause and the run that first carried them are listed below.

==================================  ===========================================  =====
Change                              Cause                                        Run
==================================  ===========================================  =====
scan_out pins first on the notch    The far lanes' chain outputs stood at the    19
face, farthest lane first, then     face's east end and missed their 400 ps
scan_in                             outside share by up to 72.1 ps
Core M7 pieces stop 0.6 um short    Three M7 shorts to VSS where via stacks onto 19
of the lanes' north and south       the lanes' M5 pins met the pieces' ends,
edges                               72 nm above the lanes
scan_mode net repaired after the    repair_design passes over a net under case   19
tree with its case analysis lifted  analysis; the port buffer drove all eight
                                    lanes (0.65 ns at SS in sign-off)
Setup margin 30 ps (was 5)          The deskew read pointers lost up to 37 ps    19
                                    from the global route to extraction
SRAM grids: M5 pairs 0.216 um on    The drop analysis feeds each SRAM's current  20
the M4 bars at 1.08 um, M6 on       into its M4 bars, and the deskew SRAMs
2.16 um                             count 8.2 mW each (section 2)
M8 2.0 um on 6.0 um (was 1.6 on     Most of the drop was in the mesh (section 2) 20
5.4)
Bumps on a 32.4 um pitch, columns   As above; phase 2 puts bumps of both rails   20
from the third M9 pair              over the deskew SRAM row
==================================  ===========================================  =====

The record of run 18 placed the three M7 shorts at the lanes grid's VSS strap
ends. The routed database shows them at the lower ends of the core grid's M7
pieces in the channel above lane row 2, which begin at 169.14 um, while the
lanes grid's straps end at 169.33 um at other x positions.

Two further changes were tried and taken out again. A 0.2 um M6 blockage
beside the lanes' east and west edges, against run 18's five M6 violations at
lane edges, was removed after run 20 when the overflow stood at lane edges.
A hold margin of 20 ps (run 19) doubled the hold buffers (4,529 against
2,270) and went back to 15 ps.

2 Static Drop Study
===================

The drop was reproduced on run 18's routed database with a drop analysis of
the project's own (OpenROAD's analyze_power_grid, sign-off's layer
resistances, its per-instance power and its feed points): 29.70 mV on VDD
(4.24%) at slice 7's deskew SRAM and 28.85 mV on VSS, as sign-off read. The
analysis showed that the sign-off command adds the SRAM figures of the
specification (4 mW for a 256x64 SRAM, 2 mW for a 32x46 SRAM) to each SRAM's
own Liberty power, so that a bank part counts 7.16 mW and a deskew SRAM
8.2 mW. With the specification's figures as totals, the same grid reads
12.1 mV (1.73%). The deskew row draws about 66 mW.

Layers were then made nearly ideal in groups to find where the drop lies. The
results on VDD are given below.

==========================================  ===========  ============
Case                                        Worst (mV)   Share
==========================================  ===========  ============
run 18 grid                                 29.70        -
M8, V8 and M9 ideal                         11.76        17.9 mV mesh
also M7 and V7                              11.17        0.6 mV
also M5 to V6                               5.57         5.6 mV
==========================================  ===========  ============

Grid variants were built on a copy of the routed database for the analysis
only, and their drop is given below (VDD unless noted; the kit's deck allows
M8 and M9 no wider than 2 um and 4 um).

==================================================================  ===========  =====
Variant                                                             Worst (mV)   %
==================================================================  ===========  =====
feed points on both same-net M9 straps under each pad               27.70        3.96
bumps on 32.4 um, phase by the old rule                             28.31        4.04
core M7 on 5.4 um                                                   26.51        3.79
SRAM grids alone                                                    17.09        2.44
SRAM grids, bumps on 32.4 um from the third pair                    12.06        1.72
SRAM grids only on the deskew SRAMs, M8 2.0 on 6.0, bumps as above  12.44        1.78
  (VSS)                                                             11.04        1.58
SRAM grids, M8 2.0 on 6.0, bumps as above (adopted)                 11.02        1.57
  (VSS)                                                             10.57        1.51
==================================================================  ===========  =====

The adopted grid is an estimate on run 18's placement. It has not been
analysed on a routed database of its own, and the SRAM figures rest on the
kit's typical-only SRAM models.

3 Runs to Global Route
======================

Runs 19 and 20 were made with ``make top-grt THREADS=8`` and ``THREADS=10``,
and run 21 with ``THREADS=14``, each on run 17's lane. The figures at the end
of the global route are given below against run 18.

===  ==========================================  ============  =========  ========
Run  Scripts                                     Hold buffers  Wire (um)  Overflow
===  ==========================================  ============  =========  ========
18   ea8e8e9                                     2,270         404,087    0
19   section 1 rows of run 19, M6 band, hold 20  4,529         475,373    21
20   all of section 1, M6 band                   2,395         489,116    26
21   all of section 1                            not counted   488,367    25
===  ==========================================  ============  =========  ========

The placements did not grow: the half-perimeter wire of the signal and clock
nets after the tree was 273,517 um in run 18 and 277,731 um in run 21. The
extra length is the router's detours, and the remaining overflow stood in the
gcells just inside the east edges of lanes 0 and 1, at the west edge of lane 4
and at the edges of lanes 4 and 5 on row 2, where the PHY buses of lanes 4 to
7 and the shared threshold nets run up the column channels.

Two trials on run 21's tree database separated the causes. With the new SRAM
straps stripped (19,984 shapes), the global route still ended with overflow 3
and 471,454 um; with a layer adjustment of 0.20 in place of 0.25 it ended
with overflow 12 and 457,826 um. Neither the SRAM grid nor the router's
derating is the main cause.

A third candidate was the implementation slew limit of 240 ps that runs 19
to 21 applied through the functional constraints, against the 320 ps
of the Liberty files and sign-off. On run 21's tree database (placement
estimates) no pin was over 240 ps, while run 18's tree database, read under
the same limit, had 252 pins over it (143 of them over 320 ps), 152 of them
lane input pins of the PHY buses, the shared thresholds and the scan nets in
the column channels. Repair to 240 ps therefore put buffers into the
narrowest channels. Run 22 removed the limit and still stopped with
overflow (section 5), so this is not the main cause either.

4 Timing After the Tree
=======================

The tree databases of run 18 and run 21 were read at SS with placement
estimates. The scan outputs of the far lanes gained 22 to 34 ps from the new
pin order. The figures are given below.

=========================================  ===========  ===========
Endpoint                                   Run 18 (ps)  Run 21 (ps)
=========================================  ===========  ===========
scan_out[1] (lane 0)                       +13.1        +41.8
scan_out[5] (lane 1)                       +17.7        +45.5
scan_out[10] (lane 3)                      +3.8         +37.7
scan_out[11] (lane 3)                      +6.0         +43.0
slice 6 read_pointer[3]                    +46.2        +54.4
worst setup at SS                          +3.8         +25.8
worst hold at FF                           +12.6        +15.0
=========================================  ===========  ===========

5 Run 22
========

Run 22 keeps every change of section 1 and drops the 240 ps slew limit
(``make top-grt THREADS=7``, the scripts of this record's commit). A trial
from the same synthesis with scratch copies of the scripts also left out the
setup margin of 30 ps and the scan_mode repair (THREADS=7). Both stopped at
global route, as given below.

==========================================  ============  =========  ========
Build                                       Hold buffers  Wire (um)  Overflow
==========================================  ============  =========  ========
run 22                                      2,172         470,596    25
run 22 less setup margin and scan_mode fix  -             472,480    8
==========================================  ============  =========  ========

The changes left in common to every stopped build are the notch-face pin
order, the shortened channel M7 pieces and (from run 20) the SRAM grids, M8
width and bumps; run 19 had the old grid and also stopped. Run 18 itself
needed 17 of the router's 30 extra iterations to clear its overflow, so the
top is near the router's limit at the lane edges, and a trial with the old
pin order and full channel pieces (the grid of run 20 kept, THREADS=14) also
stopped, with overflow 13 and 470,950 um. None of the changes of section 1
alone accounts for the overflow. The next step is run 18's own scripts built
again on this machine, to tell a change from the router's spread between
builds.

6 Cause of the Overflow and Run 23
==================================

The scripts of run 18 (``git archive 0fe9a93 flow``) were built again from the
same synthesis with the chain of the make recipes at THREADS=7. The global
route matched run 18 exactly (404,087 um, overflow 0 after 16 extra
iterations), so the overflow of the later builds comes from the changes and
not from the machine or the router's spread.

The overflow of run 22 stood on single nets at gcells with no horizontal
capacity just inside the lanes' edges (for example 112.86 to 113.43 um at
lane 0's east edge). A net there came down on M7 over the lane, which is open,
and stepped sideways into the channel. The fakeram abstracts obstruct M1 to
M4, so M6 is the only horizontal layer across the SRAM block, and the SRAM M6
straps of run 20 on a 2.16 um pitch took about a third of it over the eight
bank parts that the lanes' pins and the pocket's nets cross. The bank parts
went back to run 18's sparse M5 pairs with no M6 of their own, and the deskew
SRAMs keep the dense grid. The drop study gave 1.78% on VDD and 1.58% on VSS
for this grid on run 18's placement (section 2, the row with SRAM grids only
on the deskew SRAMs).

A first build with that grid stopped in the repair after the tree with
ODB-0373 (a pin of the held port net out_data[253]). insert_buffer had left
the out_ registers' own loads (259 nets) on the port side of the bus
buffers, where repair_timing cannot reconnect them. The grid stage now moves
those loads back to the register's net.

The builds from the tree database are given below. Each used THREADS=7.

==============================================  =========  ========  ==========
Build                                           Wire (um)  Overflow  Iterations
==============================================  =========  ========  ==========
run 18's scripts, rebuilt                       404,087    0         16
run 23 chain, derate 0.25                       440,115    8         30
run 23 chain with setup margin 15 ps            439,114    11        30
run 23's tree, routing derate 0.22              375,858    0         16
run 23's tree, routing derate 0.20              367,595    0         13
==============================================  =========  ========  ==========

The eight overflows left at 0.25 stood at the west edge of lanes 4 and 6
(118.56 to 119.13 um), on nets of the column channel beside lanes 2 and 3,
among them a PHY data bit of lane 5 and two top scan nets. A setup margin of
15 ps instead of 30 ps made no difference. Placement keeps its derate of
0.25, and global routing and the repairs on routed wires use 0.22, the
smaller step that cleared the overflow. Run 18's detailed route needed 24
iterations to reach its last eight violations and kept them for 40 more, so
the route now stops at 40 iterations.

Run 23 (commit c5fda1d) is that build: floorplan to the tree by the chain of
the make recipes at THREADS=7 from the committed scripts, the global route
from the run with derate 0.22, with make's stamps then written for them
(``make top-grt`` finds nothing to do), and detailed routing onwards by
``make top-views THREADS=13``. After the global route's repair, setup at SS
was +12.1 ps and hold at FF -1.6 ps (one endpoint, left to the routed
database), with 2,089 hold buffers.

7 Run 23 Routed
===============

The detailed route of run 23 took 2 h 13 min at 13 threads and ended after
its 40 iterations with four violations, against eight in run 18, still
falling (9 from the 22nd iteration to the 35th, then 8, 7, 5 and 4). The M7
shorts at the channel pieces' ends are gone. Two M6 wires on the first track
beside lanes 0 and 4 and one M2 wire at the notch's obstruction edge remain.

``signoff run signoff/rx_codec.toml`` (every check) on run 23 compares with
run 18 as given below.

======================================  ===================  ===================
Item                                    Run 18               Run 23
======================================  ===================  ===================
setup, func SS                          -36.9 ps, 12         -17.1 ps, 1
far-lane scan outputs                   down to -72.1 ps     met
hold, FF                                -7.4 ps, 2           -4.9 ps, 8
slew at SS                              0.653 ns, 38 pins    0.410 ns, 22 pins
router violations                       8                    4
LVS                                     1 short              pass
static drop, VDD                        4.24%                1.65%
static drop, VSS                        4.12%                3.76%
======================================  ===================  ===================

The setup miss is the input out_ready to out_first_reg, and the hold misses
are SRAM write data and address inputs (17.2 ps in all). The flow's own
final report agrees (-17.3 ps and -4.9 ps). The repair stage on routed wires
(``make top-eco``) was not run, since a round reroutes the whole die and
takes about as long as the first detailed route.

The VSS drop lies in the channel between lanes 0 and 1, where every cell
reads 20 mV or more (worst 26.4 mV at 86.4, 58.9 um). The routed database
shows the cause. The channel's five VSS M7 pieces now run from 54.10 to
59.93 um and still cross the VSS M8 strap at 54.03 to 56.03 um, but they
have no M7 to M8 vias. The trim that shortens the pieces by 0.6 um at the
lane edges removed each via array that reached past the new end, and these
arrays reached 0.07 um below it, so the channel's VSS mesh hangs on the M5
and M6 straps alone. The VDD pieces of the same channel (56.94 to 59.03 um)
lie wholly on their M8 strap and kept their vias. The trim must keep or
rebuild the vias inside the shortened piece. From the commit after run 23's
records, a piece end that would cut through a via array stops at the array's
edge when that leaves at least 0.4 um to the lane. The grid stage alone, run
on run 23's floorplan, then kept the VSS arrays of that channel (42 pieces
shortened and 127 vias removed, against 47 and 137). No build has gone past
the grid stage with it.

The project's own measurements on run 23's views are given below.

=========================================  ===================  ===================
Measurement                                Run 18               Run 23
=========================================  ===================  ===================
core_clk and cfg_clk insertion, SS         544.5 ps             512.3 ps
skew across the hierarchy, SS              147.5 ps             127.6 ps
flat func setup, SS                        -64.1 ps             -77.0 ps
flat func hold, FF                         -13.0 ps             -4.9 ps
flat shift hold, SS and FF                 -131.8, -158.2 ps    -83.4, -75.9 ps
=========================================  ===================  ===================

Lane 0's core_clk sinks now arrive 45 ps earlier (mean 442.0 ps against
486.9 ps), so the detours of its branch in the congested channel are gone.
Lane 1 is still the latest (mean 464.9 ps) and sets the skew against the
top's earliest registers (373.4 ps). The flat func setup misses are chain
inputs (scan_in[2] to lane 0, -77.0 ps) that sign-off does not time with
scan_en held, and out_ready. The flat shift misses are data pins of lane 5's
status outputs into the top's counters and interrupt registers.

8 Open Points
=============

- The four router violations, the setup miss on out_ready and the eight hold
  misses at the SRAM inputs need the repair stage on routed wires or an ECO
  of named nets.
- 22 pins over the slew limit at SS, on long port and lane nets.
- The VSS drop between lanes 0 and 1, whose fix (section 7) is not yet built
  past the grid stage.
- Skew across the hierarchy (lane 1's branch and the top's early registers).
- The M6 violations at lane edges have no fix in the scripts.
