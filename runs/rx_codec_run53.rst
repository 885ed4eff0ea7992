.. ===========================================================================
.. rx_codec_run53.rst  Run 53, both levels on the mended data path
.. ===========================================================================

=======================================================
Run Record: Run 53, Both Levels on the Mended Data Path
=======================================================

Three data-path faults broke the interface specification on legal input,
and each was mended with a bench test that fails on the RTL before it
(commits 691bc70 and 41caded, with the restart test widened in 44d3fbb).
The shift-mode constraints now clock every flop (29778e5), and the top's
scan_clk balancing reads the lane's own scan_clk insertion (3a144d3). Both
levels were laid out again from these commits. All runs are ``make`` from
committed scripts.

1 Bench Tests of the Mends
==========================

The tests were run in the sign-off bench (``signoff run --only
lock,design,bench,mutants,coverage``). Each was also run on the RTL before
its mend, in a worktree of that commit with only the bench files copied in.

The table below gives each test and its result on the RTL before the mend.

======================  =====  ==========================================================
Run                     Level  Before the mend
======================  =====  ==========================================================
+test=boundary          lane   BENCH FAIL codeword 19 with 2 errors reported failed
+test=pause             lane   BENCH FAIL codeword 43 with aligned words 9 to 15 late:
                               payload differs from the received one from aligned word 12
+test=restart +seed=9   top    BENCH FAIL block 124 lane 4 row 0: expected 442eb909 or
                               zero, seen 5a96e174 (the old marker); lane 4 not locked,
                               or aligned, 16 codewords after marker 13 (lock loss)
+test=restart +seed=10  top    BENCH FAIL block 124 lane 2 row 0: expected bde4f339 or
                               zero, seen 5a96e172; block 144 delivered after marker 13
                               was dropped (PHY reset)
======================  =====  ==========================================================

All pass on the mended RTL. The lane keeps 12 runs, the most that sign-off
allows: the second errors run (seed 9) was folded into the first, which now
runs both groups and all 338 reference cases, and the repeated workload run
(seed 12) gave way. The top's ten runs take 16.6 s together in Verilator
(about 11 s before). Mutants: lane 28 of 30, top 26 of 30, as before.

Two things are not tested. The PHY-reset check fails the old RTL only when
the reset falls 47 to 50 PHY words into the marker's codeword, and the lock
and reset checks stop 60 codewords after the marker without waiting for the
lane to join again. A weakness remains that neither the mend nor a test
covers: with no lane aligned, two ``LANE_ENABLE`` writes that drop a lane's
enable for less than about 35 cycles let codewords already inside its
decoder reach the slice after the enable returns, and a marker among them
would be captured with the skipped codewords missing behind it. The
specification's restart paths (800 to 3000 cycles apart) do not reach it.

2 Shift-Mode Constraints
========================

With scan_mode and scan_en held at 1, every clock gate's SE was 1, and stock
OpenSTA passes no rising edge through the kit's ICG cell then. Counted in sta
on the lane's synthesized netlist at SS, 1,536 of 3,149 flops had no
scan_clk edge (the codeword buffer's words), and 12,288 of 29,132 on the flat
top. Both shift files now hold the gates' SE pins at 0, after which none is
left. Sign-off's own run-time copy of the sequential Liberty drops the ICG
arc's condition, so its shift mode had clocked these flops already; its
logs now show 48 STA-1521 warnings a lane.

3 The Lane's scan_clk Insertion
===============================

The lane's view stage writes scan_clk's shortest and longest tree path for
each corner, with scan_mode at 1 and the gates' test enables at 0. On run
53's lane the midpoints lie 60.6 ps (SS) and 25.8 ps (FF) after core_clk's,
where the fixed figures of runs 17 and 26 were 89.8 and 42.7 ps.

The table below gives the tree paths of run 53's lane.

======  ==================  ==================
Corner  scan_clk (ps)       core_clk (ps)
======  ==================  ==================
SS      215.8 to 338.9      198.6 to 234.8
FF      115.7 to 184.9      113.9 to 135.1
======  ==================  ==================

4 Lane Run 53
=============

``make lane-views THREADS=8`` at commit 3a144d3 took about 40 minutes.
``signoff run signoff/rx_lane.toml -j 3 --record``: SIGNOFF PASS, 27 checks
passed, recorded in runs/signoff.csv. Setup +12.9 ps at SS, hold +5.4 ps at
FF, die 5,264.7 um^2, cell area 2,835.6 um^2, wire 77,374 um, power 7.22
mW, 15,829 cells after synthesis. Run 46 read +30.8 and +8.4 ps on the RTL
before the mends.

5 Top Run 53
============

``make top-views THREADS=12``, floorplan to clock tree at commit 3a144d3
on run 53's lane, on the die of run 52. The table below gives the stages'
figures (flow reports: SS setup, FF hold, in ps).

==============================  =========  ========  ====================================
Stage                           Setup      Hold      Note
==============================  =========  ========  ====================================
clock tree repair (estimates)   +0.7       +13.2     2,333 hold buffers, 200 more in shift
global route, before repair     -571.8     -120.4    0 overflow, 426,753 um
global route, sizing repair     -302.8     -63.2     commit 59d326c
detailed route, extracted       -137.1     -69.4     0 violations, 535 limit misses
repair stage, after its route   -929.5     -105.4    1,476 hold buffers, 468 limit misses
route repair                    -          -         stopped, see below
==============================  =========  ========  ====================================

The clock tree is the cause of most of this. On placement estimates the
register groups arrive within 64 ps of each other at SS. The global route
sends the feed nets of the branches that run along the row channels round
the lanes: core_clk's latest register sits 620.1 ps after the edge at SS,
against a mean of 462.6 ps. On the routed wires the latest reads 557.4 ps at
SS and 365.3 ps at FF (means 455.2 and 278.8 ps). A probe on the extracted
routed database (outside the repository) compared each branch net's wire
capacitance with 0.17 fF for each um of its pins' span; the worst are listed
below.

=====================================  =========  ============  =====
Net                                    Span (um)  Wire (fF)     Ratio
=====================================  =========  ============  =====
core_clock_sram_pocket_0_0_feed4_out   18.7       14.3          4.5
core_clock_row1_1_0_feed0_out          48.2       31.3          3.8
scan_clock_lane1_feed4_out             33.7       20.5          3.6
core_clock_row1_0_0_feed0_out          44.1       21.1          2.8
core_clock_row1_1_0_feed1_out          49.2       21.8          2.6
core_clock_row1_1_0_feed3_out          51.8       20.5          2.3
=====================================  =========  ============  =====

Paths from a late group into the others lose the lateness in setup, and
paths into a late group need hold buffers: the clock tree stage's repair
inserted 2,333, and the repair stage 1,476 more.

Three stops were mended on the way. The global route stage stopped with
DPL-0036 inside repair_design: with its parasitics from the global route,
the resizer legalizes its own buffers within the default reach, and four
wire buffers along nets that cross the lanes on M7 lay too far from any row
(commit 59d326c repairs by sizing there and leaves buffering to the repair
stage). The repair stage crashed twice in its useful skew, on a path object
that the first clock buffer had invalidated (commit 524092a). The route
repair stage stopped on an SRAM data pin in the limit report, whose cell it
did not find under the plain name and so did not leave out (commit
9c9d0cf), and again with DPL-0033 on two FIRM port buffers that it had
sized up in place (commit 23b466c legalizes them).

After its round the repair stage routed the whole die again from the
updated guides, and some nets came out far longer than before: the worst
setup path (-929.5 ps) runs through _30601_ (AO21x1), whose net _15363_
spans 20 by 32 um but carries 82.3 fF, with a slew of 1,343 ps. The
legalization moved no cell more than 27.3 um.

The route repair stage (at the last commit) sized 275 drivers up, split 5
nets and legalized, and then its incremental global route ran in
FastRoute's maze routing on one thread for over an hour (a debugger's stack
of the process showed GlobalRouter::endIncremental). The run was stopped
there, so the top has no final database, views or sign-off run on this
commit, and make measure did not run on it. Utilization after the repair
stage (scripts/utilization.tcl on eco.odb): 52.32% (4,032.4 um^2 of cells
with taps and 6,435.1 um^2 of SRAMs over 20,005.1 um^2), 0.08 points outside
the step of one row; the lane of this run reads 57.91%.

6 Open
======

- The top is not signed off on the new die. Its clock branches along the
  row channels come out of global and detailed routing 90 to 160 ps late,
  and the paths into and out of those groups then need hundreds of hold
  buffers and repair that the channels cannot take. The next run has to keep
  the branches' routes (priority or reserved tracks for the feed nets, or
  branch paths off the crowded channels) or balance the tree on the routed
  wires before the repair stage.
- The repair stage's whole-die route lays some nets far longer than their
  pins' span (net _15363_: 82.3 fF over a span of 20 by 32 um).
- make measure (flat timing, and with it the hold of the shift paths from
  the lanes' outputs into the top's registers that sign-off does not time)
  has not run on a routed top of this commit.
- The deskew's short-enable-gap weakness of section 1 is open.
