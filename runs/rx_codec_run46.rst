.. ===========================================================================
.. rx_codec_run46.rst  Runs 46 to 52, the outline at the specification's utilization
.. ===========================================================================

=========================================================================
Run Record: Runs 46 to 52, the Outline at the Specification's Utilization
=========================================================================

The locked limits hold each level's outline as a goal on die_area_um2: the
lane at most 5,270 um^2 and the top's bounding box at most 75,750 um^2. Run
26's lane (5,505.1 um^2) and run 45's top (77,666.1 um^2) miss them. The
outline is therefore derived again from the routed cell areas (plan, section
5.1). All runs are ``make`` from committed scripts; a run in a folder of its
own names it.

1 Utilization Held to One Row
=============================

``scripts/utilization.tcl`` held each level within 3 points of its target,
so run 26's lane at 55.4% passed it. It now holds a level within the step of
one row across its core (0.33 points in the lane, 0.24 at the top). On run 26's
lane and run 45's top (databases kept from the build of commit ba00099) it
fails both, as it should::

  level      row (um)  core (um)   own (um^2)  tolerance       used
  rx_lane       0.270    107.460       5164.5      0.33%     55.35%
  rx_codec      0.270    342.036      19696.6      0.24%     52.79%
  FAULT rx_lane utilization 55.35% is more than 0.33 points (one row) from 58%
  FAULT rx_codec utilization 52.79% is more than 0.24 points (one row) from 52%
  UTILIZATION FAIL (2 faults)

``make measure-bad-inputs`` has a case for it: the lane database with its core
four rows lower (``tests/cases/measure/dense_lane.tcl``).

2 Run 46, the Lane at 58%
=========================

``make lane-views THREADS=8`` at commit a52209c: core 1944 sites by 174 rows
(104.976 x 46.980 um), die 107.136 x 49.140 um (5,264.7 um^2). The
floorplan's projection with the measured growth of 1.10 read 58.2%.

- ``signoff run signoff/rx_lane.toml -j 3 --record``: SIGNOFF PASS, 27
  checks passed, recorded in runs/signoff.csv. Setup +30.8 ps at SS (func),
  hold +8.4 ps at FF, 0 router markers, DRC 0, LVS clean, IR drop 0.39%,
  power 7.31 mW, mutants 93.3%, wire 78,442 um.
- Cell area 2,856.1 um^2 without taps (2,876.5 um^2 with them, run 26:
  2,858.7), 58.33% of the core: 0.33 points over 58%, just inside the step of
  one row (0.333 points). The goal of 5,270 um^2 bounds the core at about
  4,937 um^2, so no outline within the goal puts these cells nearer 58% than
  58.27%.
- Core_clk insertion in the lane 245.8 ps mean at SS (final stage report),
  rclk 130.8 ps with 4.8 ps of spread.

3 The Top's Die on the New Lanes (Runs 47 to 50)
================================================

The top's floorplan finds the lanes' outline in their abstract, so the die
follows the channels of ``flow/rx_codec.tcl``. Each step below changed only
the die's channels and gaps, and each was judged at the grid or the global
route before anything was routed in detail.

- Run 47 (commit 720b710, the lane's placed abstract with run 45's timing
  views, in a folder of its own): with the row channels widened to 88 rows
  the grid stopped with PDN-0179 at the north edge, since no M8 strap
  offset kept all three horizontal faces of the die in the 1 um gaps
  between the 2 um straps (the best offset cut a strap 0.15 um deep). With
  80 rows of row channels the faces cleared by 0.12 um, but the grid stopped
  again with PDN-0179 in the 3.24 um south gap below lane 0, which held an M8
  strap of VDD and none of VSS. A debug copy of the grid stage with the M8
  offset forced showed that every offset that keeps the faces clear leaves
  the gap with one net, and those that put both nets in it cross a face.
  The south gap became 4.05 um (commit 4f8cff1), after which the grid
  passed.
- The SRAM stack's search for a height whose four horizontal edges clear
  the row boundaries (FLW-0033) found none in its first 6 steps of 0.048
  um with the new lane height; it now searches a whole cycle of 45 steps
  and took the eighth.
- Run 48 (``make top-views THREADS=12`` at commit 4f8cff1, die 339.606 x
  222.750 um): the global route had no overflow. Setup at SS was -384.3 ps
  before the stage's repair and -66.1 ps after it, on 271 endpoints of the
  output register that capture out_ready: the select logic stood in the
  strip below lane 4 and the registers in the channel above it, so the
  path crossed the lane twice, and one mux gate per bit drove the crossing
  unbuffered (the resizer's rebuffering failed on those nets, RSZ-0075). The
  repair stage ended at -72.8 ps. Its first detailed route ended with 104
  markers: 12 AXI pin wires against the via pads of an M5 pair 0.3 um
  inside the east edge, 45 pin wires under lanes 2, 4 and 5 against an M6
  pair right under their edge, and 40 under lanes 3, 6 and 7 against rail
  via pads 0.108 um below their edge. The run was stopped.
- The repair stage's useful skew had passed over every out_data register:
  the timer names the endpoint out_data[120]_reg/D with plain brackets, and
  the database keeps them escaped, so no instance was found and the
  endpoint was skipped without a word. It now escapes the name and stops if
  an endpoint still has no instance.
- Runs 49 (commit 4f8cff1 with rows 6.48, 7.02 and 7.29 um and the M5
  pairs offset to 2.52 um) and 50 (commit f3ae593, which also kept the ``out_``
  pins off the M7 tracks over the lanes' edge strips), and three global-route
  trials from the floorplan in folders of their own (each of the two
  changes alone, and wider pin exclusions), ended their global routes with
  13 to 95 overflows, all on ``out_`` nets turning along the north gap near lane
  6's west edge. Run 48 had none with the same gap. Keeping the pins off the
  strips made it worse (46 and 95).
- Run 51 (commit dbf5994, north gap of 7 rows, 2.1 um above the lanes;
  rows 6.48, 7.02 and 6.48 um, columns 7.992 and 5.886 um): the ``out_`` nets'
  overflows were gone, but the global route left 3 overflows on one net
  (net6823, from the column channel at lane 2 to the strip) that the
  crowded strip above the SRAMs sent round by lane 0's east edge. Setup
  after the clock repair (placement's wire estimates) was +29.1 ps, with
  the output register's branches aimed 25 ps late (258 of their 323 sinks
  in the output register).

4 Run 52
========

``make top-views THREADS=13`` at commit 2ede99a: the routing stages derate
the layers by 0.20 (was 0.22).

- Global route: zero overflow, 427,196 um. Setup -761.0 ps at SS before the
  stage's repair and -37.1 ps after it (out_ready into the deinterleaver's
  state register, which the output register's lag does not reach); hold
  is left to the repair stage.
- Detailed route: 0 violations.
- Repair stage: setup -19.0 ps and hold -52.1 ps at FF before its round.
- The repair stage's round added 815 hold buffers (the worst hold path ran
  from the gearbox to the deinterleaver SRAMs' write data registers, -52.1
  ps at FF) and legalized 880 cells, and its route ended with setup at
  -616.8 ps at SS: wire10976 (BUFx2) drove 87.5 fF, a net from deskew slice
  3's data registers in the channel between lanes 1 and 2 to the strip, and
  its OR4x1 load took 869 ps. Hold was -64.5 ps at FF after the round.
- The route repair stage stopped with STA-0511 before its round: the check
  of long single-load scan nets looked up
  u_deskew.g_slice[0].u_slice.read_pointer[0]_reg/SI with its bus brackets
  escaped twice, since the database keeps them escaped and the stage escaped
  them again. Commit 08e78d6 makes a name plain before escaping it once, and
  the stage was started again from the repair stage's database. Its repair
  (before its route, on the resizer's own wire estimates) reached -272.7 ps
  of setup at deskew slice 3's read pointer, split one net and sized up 13
  drivers. Its detailed route (35 minutes) ended with 0 violations; on the
  routed wires it swapped 25 drivers to a faster flavour and ended with setup
  at -554.3 ps at SS, hold at -60.4 ps at FF and 64 slew or capacitance
  misses.
- Flat timing of the chain inputs on run 52's final netlists and parasitics
  (``sta`` with ``scripts/flat_session.tcl``, func, SS; a probe outside the
  repository, not ``make measure``): the chains of lanes 0 to 3, whose ports
  now stand on the west edge, meet setup by 41.6 ps (lane 3), 104.6 ps
  (lane 0), 146.2 ps (lane 1) and 153.3 ps (lane 2); run 45 read -5.0 ps on
  scan_in[10] into lane 3. Lane 4's chain input, still on the notch's north
  face, misses by 95.5 ps (codeword_data[16]_reg/SI) and lane 6's meets by
  12.7 ps, on a run whose setup is 554 ps short elsewhere. Chain outputs
  meet by 31.9 ps or more.
- Utilization after the repair stage: 52.51% (4,069.1 um^2 of cells with
  taps, run 45's routed top: 3,962.4), 0.27 points over 52%, outside the step
  of one row (0.24 points). Channels 5.90 to 8.02 um.

5 Open
======

- The top is not signed off on the new die. The next run has to find why
  the repair stage's hold repair took 815 buffers, and keep legalization
  from stretching nets across the die. Its worst hold path before the round
  is a scan link in functional mode, u_gearbox.g_slice[2].u_slice.buffer[7]_reg
  QN to u_deinterleaver.g_bank[0].g_part[0].u_memory.wd_in[48]_reg SI, with
  the capture clock at 355.7 ps and the launch at 253.2 ps at FF: 102 ps of
  skew between two groups of the top's own registers.
- The top's utilization on the new die depends on that repair: at run 45's
  cell area the die gives 52.0%.
- Flat timing has not been measured by ``make measure`` on a routed top of the
  new die. The probe on run 52 shows the west-column chains met and lane 4's
  chain input 95.5 ps short.
- The lane's utilization is 58.33%, 0.007 points inside the step of one
  row; a lane rebuild that adds 0.4 um^2 of cells leaves the step, and the
  goal of 5,270 um^2 leaves no room to widen the core.
