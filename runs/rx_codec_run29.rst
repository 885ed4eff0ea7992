.. ===========================================================================
.. rx_codec_run29.rst  Top run 29, the lane's M6 obstruction and the clock branches
.. ===========================================================================

=========================================================================
Run Record: Top Run 29, the Lane's M6 Obstruction and the Clock Branches
=========================================================================

Run 28 left 13 router violations, two slew pins just over the limit, 118.0
ps of core_clk skew across the hierarchy and a flat setup miss of 44.6 ps on
one chain input. Run 29 rebuilds the top from the floorplan on a lane
abstract whose M6 obstruction stops short of the lane's side edges, and
takes the repair stage's database through a route repair stage that now
also balances the clock branches on the extracted wires. All figures at SS
are nominal unless called derated.

1 The Lane's Side Edges on M6
=============================

Eight of run 28's thirteen violations were M6 spacings, end-of-line
spacings and shorts between top wires and the lanes' obstruction at the
edges that face the 5.0 um channel between the lane columns (x = 113.7 um
at lanes 1 and 2, x = 118.7 um at lanes 4 and 6). The lane abstract blocked
M1 to M6 over its whole outline, while the lane's own shapes end well inside
it: a scan of the lane's DEF found its rails, rows and M6 straps (its power
pins) 1.08 um from the side edges, M3 to M5 wires 2.7 um from the east edge
and 2.1 um (M5) from the west edge, and only the M2 to M4 wires of its west
pins at the west edge.

A first trial blocked every routing layer only over the extent of the lane's
shapes plus 0.1 um, which also opened the north and south bands of M6 (the
lane's M6 shapes span y = 6.3 to 45.0 um). Its global route needed 348,038
um of wire (373,460 um in run 26), but the top's power grid then ran M6
straps across the lanes in those bands, and their vias to M5 met the signal
wires to the row-3 lanes' south pins: the first detailed route held 24
violations, 23 of them M5 spacings and shorts against VSS at y = 175.48 um.
That trial was stopped in its repair stage.

The abstract now trims only M6, and only from west to east: M6 is blocked
from x = 0.98 to 108.64 um over the lane's full height, and M1 to M5 stay
blocked over the whole outline (flow/lane_abstract.tcl). The extent comes
from an abstract of one obstruction for each shape, widened by 0.1 um. The
lane's Liberty views are unchanged.

Run 29 (``make lane-abstract THREADS=8``, then ``make top-views THREADS=13``
from the floorplan) reached the global route with zero overflow and 369,492
um of wire. Its first detailed route ended after 16 passes with 11
violations (run 26: 24): none at the west edges of lanes 4 and 6 any more,
but 7 on M6 at x = 112.72 um, the new end of the obstruction at the east
edges of lanes 0 and 1, where wires that run on M7 over the lane's margin
drop to M6 with a via inside the obstruction and overlap the lane's M6
supply straps (net5014: an M7 wire at x = 112.53 um with its via at x =
112.50 to 112.55 um); 3 M4 spacings of 0.071 um against 0.072 um at the
west edges of bank SRAMs; and one M6 spacing to a VDD strap. The repair
stage's whole-die route left 13: 6 at the lanes' east edges, 6 at the bank
SRAMs' west edges (one of them on M2) and the VDD spacing. The trim moved
the lane-edge violations rather than removing them: the cause is the
router's vias from M7 wires near a lane's edge, not the spacing to the
obstruction alone.

2 The Route Repair Stage
========================

Run 29's repair stage (flow/eco.tcl, unchanged) read 13 router violations
after its whole-die route and 8 slew or capacitance misses on its extracted
wires, with setup +14.7 ps at SS and hold +6.3 ps at FF.

The route repair stage (flow/route_repair.tcl) now applies the repair
stage's 80 ps lag to the lanes' chain inputs for a setup and hold repair with
5 ps margins, sizes up drivers of standard-cell pins over 310 ps against the
kit's 320 ps limit (their nets are routed anew after the sizing), leaves the
ports and the lanes' and SRAMs' pins, which have no limit of their own, out
of that sizing (a lane's PHY reset pin reads 0.63 ns at SS), and lifts the
design limit to 1e6 ps afterwards, so that only the cells' limits count
again. It reports each clock branch against the top's mean register arrival
before and after its route. Three forms of the stage were tried on run 29's
repaired database; the first two were edited versions that were not
committed.

2.1 Splits, fences and a second round
-------------------------------------

The first form also sized the clock branches (below), put a BUFx12f in the
middle of the longest wire segment beside the macros of a lane branch still
more than 6 ps late after sizing, a BUFx8 in the middle of each two-pin net
of 40 um or more on a chain-input path that missed with the lag, and ran a
second round with routing obstructions over the first round's violations.
Sized at 310 ps with the ports and block pins counted, 245 drivers were sized
up, 195 nets were routed again, and the router ended with 128 violations
(1,541 after its first pass; 64 on M2 and 27 on M1). The splits made things
worse: lanes 0 and 1 came out at 458.4 and 463.0 ps against 443.8 and 446.7
ps before, and the chain input scan_in[11] into lane 3 missed setup by 69.1
ps through its three new buffers. The second round stopped with a
segmentation fault while sizing a branch, before its route.

2.2 Sizing the clock branches
-----------------------------

The second form sized each lane's core_clk branch, the cfg_clk branch and
each SRAM's own clock buffer, one stage at a time among BUFx2 to BUFx16f,
towards the top's mean register arrival of 438.8 ps (a lane's pin plus the
lane view's mid insertion of 218.1 ps, aimed 4 ps early, since flat timing
reads the lanes' registers 2.4 to 5.2 ps later than that sum in run 28).
Nine stages were resized: lane 4 from 442.7 to 434.6 ps, lane 6 from 443.1 to
436.7 ps, lane 2 from 445.7 to 442.9 ps, lane 3 from 438.2 to 435.2 ps, the
cfg_clk registers from 432.4 to 438.9 ps, and SRAM buffers from 423.0 to
440.2, 428.9 to 445.9, 451.7 to 433.8 and 453.1 to 435.1 ps; lanes 0 and 1
(443.8 and 446.7 ps against 434.8 ps) found no size that helped. Only 25
nets with new or moved pins and the 13 nets of the router's violations lost
their wires, but the router ended with 120 violations (295 after its first
pass): M1 and M2 spacings of the resized stages' clock nets against the
supply rails, and more M6 shorts at the lanes' east edges. Sizing clock
stages on the routed database was therefore taken out; a balance of the
branches belongs ahead of the repair stage's whole-die route.

2.3 The committed stage
-----------------------

The committed stage keeps the chain-input repair, the slew sizing and the
branch report, and routes as before.

An earlier trial on run 28's repaired database, with the sizing limit at 300
ps, sized up 287 drivers and, after resetting the design limit to 320 ps,
read 52 slew or capacitance misses where the stage had started with 2. Those
pins were not listed; the likely cause is that a design limit also reaches
the ports and the lanes' and SRAMs' pins, which the cells' own limits leave
out.

3 Sign-off and Measurements of Run 29
=====================================

Run 29 is ``make top-views THREADS=13`` of commit d0124f6 (the route repair
stage of section 2.3 on the repaired database; its stage ran 38 minutes).
The stage read 2 slew or capacitance misses after its route, and its own
router ended after 16 passes with 123 violations (199 after its first
pass), 89 of them M1 and M2 spacings between clock nets and the supply
rails; sign-off's checker, which holds nets with a non-default rule to the
LEF's spacing, counted 15.

``signoff run signoff/rx_codec.toml -j 8`` on run 29: SIGNOFF FAIL, 25
checks passed; failed drc and lvs, which had no pending row when it ran;
open routing, electrical and record.

- Routing: 15 markers: 10 M6 shorts and one M6 spacing at x = 112.3 to
  112.7 um at the east edges of lanes 0 and 1, three M4 spacings and one M2
  spacing at the west edges of the bank SRAMs g_bank[0].g_part[0], g_part[1]
  and g_part[3], and one M6 spacing to a VDD strap at (98.0, 111.2) um. The
  trace found 5 shorts on V6 at the lanes' east edges.
- LVS: 2 shorts, VDD to net5014 and net5044, VSS to net6640, net6644 and
  net7546: the V6 vias that the router dropped inside the trimmed M6
  obstruction land on the lanes' M6 supply straps.
- DRC: M6.AUX.3 six times at x = 112.62 um and M6.S.1 twice at (98.05,
  111.23) um.
- Electrical: 2 pins over the slew limit at SS in both modes, _29682_/A2 at
  0.3436 ns and _28699_/A2 at 0.3382 ns.
- Passed: setup +11.1 ps at SS and hold +6.4 ps at FF in both modes,
  equivalence, the gate-level runs, the bench (193.64 Gb/s), the static drop
  (VDD 1.76%, VSS 1.62% at the top), power, and the mutants (26 of 30,
  86.7%, control 18 of 20). The sign-off cell area is 3,473 um^2 and the
  signal wire 318,463 um.

The trimmed obstruction is therefore undone in commit 2e24ca5: the router
puts such vias up to 0.2 um inside the obstruction's edge, and over the
whole outline they stay in the lane's empty 1.08 um margin, as in run 28.

``make -k measure MEASURE_DIR=build/measure MEASURE_THREADS=3`` on run 29:

- Flat timing: func setup -32.6 ps at SS on one endpoint, the chain input
  scan_in[11] into lane 3's codeword_data[0]_reg/SI (run 28: -44.6 ps on
  scan_in[7] into lane 2); func hold +21.4 ps at FF (run 28: +5.3 ps); shift
  passes at both corners.
- Clock insertion and skew, flat with derates: core_clk and cfg_clk 502.5 ps
  and 104.0 ps at SS (run 28: 512.2 and 118.0 ps), between the top's own
  u_gearbox.g_slice[0].u_slice.buffer[66]_reg (late) and the cfg_clk
  register u_axi_regs.write_data[14]_reg (early); FF 314.5 and 76.9 ps. The
  lanes' register means lie within 439.6 to 449.3 ps (run 28: 436.8 to 466.1
  ps) and the top's registers' at 438.9 ps, so the skew is now the top's own
  register tree's spread with the derates. The lane branches, which the
  stage did not size, came out closer than in run 28; the repair stage took
  a feed out of lanes 0 and 1. rclk at most 431.3 ps, 17.7 ps of skew.
- Gray buses: all 16 pass at SS and FF (write pointer 256.3 / 70.5 ps, read
  pointer 179.7 / 103.9 ps at SS).
- SLVT: the top's own cells 4.7%, the whole 3.2%.
- Utilization: top 51.5% against 52%, lane 55.4% against 58%; channels
  4.09 to 8.10 um.
- IR with the lane added (``make measure-ir``): VDD 0.32% + 1.76% = 2.07%,
  VSS 0.33% + 1.62% = 1.95%, against 2.5%.

4 Open
======

- The lane-edge violations: the router drops vias from M7 wires that run
  over a lane's side margin into the lane's obstruction. A keep-out for M7
  along the lanes' side edges, or fewer M7 tracks over the lanes' margins,
  would keep those wires in the channel.
- The bank SRAMs' west edges: M4 wire ends 0.071 um from the SRAM's
  obstruction against 0.072 um, and now one M2 spacing; these recur in every
  run.
- The clock branches are to be balanced in the repair stage, ahead of its
  whole-die route, by sizing their stages on the extracted wires of the
  detailed route, in place of the feed removal.
- Skew: the top's own register trees (u_gearbox slice 0 late) and the
  cfg_clk registers (early) set the 104.0 ps.
- The chain input scan_in[11] into lane 3 misses flat setup by 32.6 ps.
- Two slew pins at up to 0.3436 ns.
- The route repair stage's router counts the clock nets' non-default
  spacing that sign-off does not (123 against 15).
