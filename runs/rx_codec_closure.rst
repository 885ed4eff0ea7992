.. ===========================================================================
.. rx_codec_closure.rst  Top closure changes after run 18, to global route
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
same scripts otherwise, and stopped the same way (section 5). The cause of
the overflow is not yet found.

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

6 Open Points
=============

- No routed top came out of runs 19 to 21, so the router violations, the
  scan output slack, the deskew endpoints and the scan_mode slew are not
  measured after routing, and the new grid's drop is an estimate.
- The far-lane scan outputs and the PHY buses need slew repair without chains
  of buffers in the column channels; a limit between 240 and 320 ps, or a
  repair of named nets, has not been tried.
- The M6 violations at lane edges of run 18 have no fix in the scripts.
