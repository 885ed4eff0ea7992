.. ===========================================================================
.. rx_codec_rebuild.rst  Top rebuilt with the grid, SRAM and clock fixes
.. ===========================================================================

==========================================================
Run Record: Top Rebuilt with the Grid, SRAM and Clock Fixes
==========================================================

The top was built again on a new machine with ``make top-views THREADS=10``
from the scripts of commit ea8e8e9, on the lane of run 17. Four changes
came from the routed top of run 16 and from a probe of a scratch global route
made with an early lane view (a LEF and timing models written from the
lane's global-route database, outside the repository). Their causes and the
results at each stage are given below.

1 Changes
=========

The changes and the evidence for each are listed below.

=============================  ==================================================
Change                         Cause
=============================  ==================================================
SRAM stack raised 0.048 um     The upper banks' top edge (112.32 um) stood on a
                               row boundary, so the VSS rail of the row above
                               lay 9 nm inside their M1 and M2 obstruction: four
                               shorts at y = 112.316 um in run 16. Every
                               horizontal edge of the stack now clears the row
                               boundaries by at least 36 nm.
North gap without M6 and M7    The core grid also covered the north gap, where
grid shapes                    16 VDD pieces of M7 (0.87 um tall) and their vias
                               fed nothing. Five of run 16's 11 router
                               violations were out_ nets jogging into their
                               wide-metal spacing. 48 shapes are now removed.
SRAM clock drivers by tile     One driver net for all 16 SRAM clock buffers
                               took 81 fF of wire at global route, over the
                               SRAMs' obstructions, and clocked slice 7's deskew
                               SRAM at 484.5 ps against about 260 ps for the
                               registers at FF (hold -170 ps at its data pins
                               in the probe). Tiles of at most 30 um now give
                               six SRAM groups, each on a branch of its own.
Hold margin 15 ps (was 10)     Hold lost about 27 ps from the placement
                               estimate to the global route in run 15. A margin
                               of 30 ps ran out of buffers (RSZ-0060 after
                               6,164, lane 5's scan_in[0] still at -161.6 ps).
=============================  ==================================================

2 Stages to Global Route
========================

The figures below are the flow's, with the lane's Liberty views; hold is the
worst of SS and FF.

=======================================  ============  ============  ========
Stage                                    Setup (ps)    Hold (ps)     Overflow
=======================================  ============  ============  ========
clock tree, before repair                -66.0         -305.1        -
after repair at SS and FF                +3.8          +13.3         -
after shift-mode hold repair             -             +12.6         -
global route, before repair              -524.4        -53.1         0
global route, after setup repair         -60.8         +2.8          0
=======================================  ============  ============  ========

The repair after the tree inserted 2,270 hold buffers, and the shift-mode
repair 122 more. The global route had no overflow; at its end the top's
registers and SRAMs were clocked between 241.6 and 308.1 ps at FF (66.6 ps of
spread), and the SRAMs no longer stand apart. The worst setup endpoint after
the repair is the output scan_out[11] from lane 3 (-60.8 ps, TNS -445.4 ps):
the lane takes 440 ps from its clock pin to its scan_out pin at SS, and the
top's 300 ps of buffered wire to the notch face leave nothing of the 400 ps
budget outside. Hold after the global route is +2.8 ps at FF, where run 15
read -17.0 ps.

3 Detailed Route
================

The detailed route started from this global route at 00:17 on 10 threads.
Its first pass took 18 minutes on 10 threads (27 on 8 in run 16), and the
passes from the fourth on about one minute each. The violations after each
pass are listed below against run 16.

==============  ==========================================  ==================================
Passes          This build                                  Run 16
==============  ==========================================  ==================================
0 to 5          11,072, 1,622, 1,289, 108, 76, 44           10,790, 1,678, 1,275, 164, 128, 121
6 to 11         40, 40, 36, 35, 29, 29                      106, 105, 94, 58, 58, 45
12 to 21        26, 26, 25, 25, 25, 26, 25, 25, 16, 16      39, 39, 39, 39, 39, 53, 34, 34, 26, 26
22 and on       9, 9, then 8 after every pass that ran      down to 11 by pass 45
==============  ==========================================  ==================================

The route ended at 02:47 (2 h 30 min) with 8 violations, against 11 in run 16,
and make then wrote the final database, parasitics, GDS, LEF and the three
Liberty views. None of the violations lies at the out_ pins or at the bank
SRAMs any more. They are listed below by kind.

===================================  =====  ==========================================
Kind                                 Count  Place
===================================  =====  ==========================================
M6 short or spacing at a lane edge   5      lane 0's east edge (x = 113.70 um, four,
                                            one net counted twice), lane 5's west edge
M7 short to VSS                      3      y = 169.14 to 169.195 um, at x = 96.9,
                                            140.3 and 270.1 um
===================================  =====  ==========================================

The three M7 shorts lie where the lanes grid's VSS straps over the second lane
row end 0.125 um above the lanes' top edge (169.07 um), in the channel that
top nets cross on M7. The M6 violations are wires on the first track beside a
lane's obstruction, which covers the whole outline on M1 to M6.

4 Functional Budget of the Scan Outputs
=======================================

A trial constraint gave the scan ports no outside share in functional mode,
since the tester neither drives nor samples them there. The sign-off
command's early run in CI failed it (sdc: 'max at least 0.4' on all 26
scan_in and scan_out ports), so the 400 ps outside share of every port binds
the scan ports as well, and the change was dropped. The far lanes' chain
outputs must therefore be met in the layout. On the notch face the scan pins
stand in name order after the clock and reset roots, scan_in first, so every
scan_out pin lies in the face's eastern half, up to 100 um farther from the
lanes than the western half.

5 Final Database
================

The flow's report on the extracted final database, with the lane's Liberty
views, is given below against run 16.

================================  ===============================  ===============
Figure                            This build (run 18)              Run 16
================================  ===============================  ===============
setup WNS at SS                   -77.0 ps (scan_out[1], lane 0)   -62.2 ps
setup TNS at SS                   -368.6 ps                        -309.6 ps
hold WNS at FF                    -7.4 ps (scan_in[21] to lane 7)  -17.9 ps
core_clk sinks at SS              218.9 to 479.1 ps                -
router violations                 8                                11
================================  ===============================  ===============

Every setup miss at SS but one (-0.4 ps from the gearbox into the deskew
outcome) is a scan output of a far lane. The only hold miss at FF is a chain
input of lane 7 in the flow's functional constraints, which leave scan_en
free.

6 Sign-off Run
==============

``signoff run signoff/rx_codec.toml`` with every check but drc, mutants and
coverage ran on these views from a clone of commit 2965fab, whose scripts
and constraints are those the build used (9 minutes on 12 cores). It gave
SIGNOFF FAIL with 19 checks passed. The only failure is gatesim's
pending row, since every gate-level run from random starts now passes; the
row is removed. The open checks are listed below.

===========  =================================================================
Check        Result
===========  =================================================================
slack        setup -36.9 ps at SS (12 endpoints, deskew slice 6's data_q to
             its read pointer); outputs -72.1 ps (scan_out[1] from lane 0,
             5 endpoints); hold -7.4 ps at FF in func (2 endpoints, scan_in[21]
             to lane 7) and -0.4 ps in shift (1 endpoint)
electrical   slew 0.653 ns at SS on _36990_/A and _36991_/B (limit 0.32 ns),
             38 pins over at SS, 6 at TT and 2 at FF
routing      the 8 router violations of section 3
lvs          one short, VSS to the three top nets of the M7 shorts
ir           4.24% on VDD and 4.12% on VSS (limit 2.0%) at the deskew SRAMs,
             200.3 mW in all
record       runs/signoff.csv has no top row
===========  =================================================================

7 Open Points
=============

- The scan outputs of the far lanes: the scan_out pins can stand at the west
  end of the notch face, nearest the lanes, and the far lanes' pins first.
- The M6 wires beside lanes 0 and 5 and the VSS strap ends of the lanes grid
  above the second lane row (section 3).
- The IR drop at the deskew SRAMs, unchanged from run 16 with the same grid.
- The slew on the two pins of one net, and the 12 deskew setup endpoints.
- drc, mutants and coverage were not run on this build, nor the project's
  own measurements (flat timing, clock insertion, Gray, utilization, IR sum);
  the flat timing script's fix for shift mode (per-gate copies of scan_clk)
  has not been run on the top.
