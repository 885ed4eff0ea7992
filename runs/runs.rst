.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

=====================
Implementation Runs
=====================

Every run below was made with ``make`` at the commit given, with THREADS of 4
to 14. The commit of a run is the one whose scripts its stage stamps match. Timing is at SS (0.63 V, 100 C) with 5% derates and 3% setup
uncertainty. Runs 1 to 6 use ideal clocks and wire estimates from placement.
Runs 7 and 8 have propagated clocks, global-route wires (7) or extracted
parasitics (8), and their hold figure is the worst of SS and FF. DRC is the
router's count. Areas
are standard-cell areas without taps. The top is timed with the lane's SS
model, which is written from the placed lane before its clock tree, so the
top's figures are estimates.

1 Run Table
===========

The runs are listed below in the order they were made.

===  ====================================  =======  ============  ========  =====  =========  ========  ===  =========
Run  Level and step                        Commit   Stage         WNS (ps)  TNS    Hold (ps)  Overflow  DRC  Area um^2
===  ====================================  =======  ============  ========  =====  =========  ========  ===  =========
1    rx_lane, CHIEN_WIDTH 32               ec3e984  placement     +80.9     0      -          -         -    1,929
2    rx_lane, CHIEN_WIDTH 64               0fd7094  synthesis     +58       0      -          -         -    2,380
3    rx_codec, first placement             e9dacc2  placement     -33.8     -      -          -         -    -
4    rx_codec, repair after legalization   e9dacc2  placement     +7.2      0      -          -         -    -
5    rx_lane, CHIEN_WIDTH 64               957787d  placement     +33.1     0      -          -         -    2,324
6    rx_codec                              957787d  placement     +4.8      0      -          -         -    2,900
7    rx_lane, clock trees (trial)          cec7549  global route  +3.9      0      +11.3      0         -    2,456
8    rx_lane, routed (trial)               cec7549  routed        +17.6     0      +10.2      0         0    2,458
9    rx_lane, scan, build 1                428a375  signoff       +16.5     0      -50.0      0         0    2,827
10   rx_lane, scan, build 2                2ba128a  signoff       +14.7     0      +4.2       0         0    2,841
11   rx_codec, scan and trees (trial)      draft    global route  +4.6      0      +7.7       78,604    -    3,312
12   rx_codec, scan and trees              draft    global route  -8.1      -15    +7.8       stopped   -    3,572
13   rx_lane, rebuilt on a new machine     11eebe8  signoff       +14.7     0      +4.2       0         0    2,841
14   rx_codec, new floorplan (scratch)     draft    global route  -         -      -          33        -    -
15   rx_codec, new floorplan               3ea7aa0  global route  -67.0     -288   -17.0      0         -    3,595
16   rx_codec, routed, first sign-off      bf0897a  signoff       -62.2     -264   -17.9      0         11   3,364
17   rx_lane, decoder RTL of ba252d6       ba252d6  signoff       +23.2     0      +5.3       0         0    2,838
18   rx_codec, grid, SRAM and clock fixes  ea8e8e9  routed        -77.0     -369   -7.4       0         8    -
19   rx_codec, pins, margins, slew 240     draft    global route  -         -      -          21        -    -
20   rx_codec, SRAM grids, M8, bumps       draft    global route  -         -      -          26        -    -
21   rx_codec, run 20 without M6 band      draft    global route  -         -      -          25        -    -
22   rx_codec, run 21 without slew 240     4ebf4d6  global route  -         -      -          25        -    -
23   rx_codec, deskew SRAM grids, 0.22     c5fda1d  signoff       -17.1     -17    -4.9       0         4    -
24   rx_codec, channel via arrays kept     36971d9  routing       +0.9      0      -12.1      0         30   -
25   rx_codec, scan_clk branches           596d9be  signoff       -24.3     -24    -7.9       0         4    -
26   rx_codec, rebuilt, whole-die repair   44cdde1  signoff       +30.9     0      +13.5      0         3    3,456
27   rx_codec, repair under M7, limits     8150d37  signoff       +9.8      0      +13.4      0         21   3,461
28   rx_codec, route repair stage          345aadd  signoff       +9.9      0      +13.4      0         13   3,462
29   rx_codec, M6 trim, route repair       d0124f6  signoff       +11.1     0      +6.4       0         15   3,473
30   rx_codec, side taps (stopped)         8f31580  routing       +14.0     0      -3.7       0         17   -
31   rx_codec, via keep-outs (stopped)     9972ae7  routing       -2.2      0      -6.9       0         100  -
32   rx_codec, side taps, cfg_clk aim      cf2871b  signoff       +4.4      0      +6.6       0         16   3,500
33   rx_codec, M7 off margins (trial)      draft    routing       -         -      -          0         1    -
34   rx_codec, pin slews, notch keep-out   e120ce1  signoff       +0.1      0      +12.8      0         13   3,563
35   rx_codec, keep-outs in GRT (trial)    draft    routing       -         -      -          0         0    -
36   rx_codec, keep-outs in GRT            2e4af59  global route  -7.0      -      -2.7       0         -    -
37   rx_codec, cfg_clk lag 22 ps           0f09f35  route repair  -7.9      -8     +12.3      0         156  -
38   rx_codec, repair w/o whole GRT        f579f3d  route repair  -7.9      -8     +12.3      0         156  -
39   rx_codec, repair routes whole die     08bf93e  signoff       -12.6     -13    +12.1      0         0    3,552
40   rx_codec, design repair margin        47de477  route repair  -12.0     -      -          0         2    -
41   rx_codec, split nets, scan buffers    f5e7a9b  route repair  -31.4     -31    +12.0      0         3    -
42   rx_codec, scan buffer by wire delay   b7ad548  signoff       +4.2      0      +12.9      0         2    3,555
43   rx_codec, faster flavour after route  97c98e7  signoff       +4.2      0      +12.9      0         2    3,555
44   rx_codec, SRAM face strips (trial)    draft    route repair  +2.6      0      +13.2      0         0    -
45   rx_codec, SRAM face strips            0244b6d  signoff       +3.8      0      +13.2      0         0    3,555
46   rx_lane, outline at 58%               a52209c  signoff       +30.8     0      +8.4       0         0    2,856
47   rx_codec, new die (trial)             720b710  grid          -         -      -          -         -    -
48   rx_codec, new die                     4f8cff1  repair stage  -72.8     -      -          0         104  -
49   rx_codec, rows, M5 offset (draft)     draft    global route  -         -      -          20        -    -
50   rx_codec, pins off lane edge strips   f3ae593  global route  -         -      -          46        -    -
51   rx_codec, north gap of 7 rows         dbf5994  global route  -         -      -          3         -    -
52   rx_codec, layer adjustment 0.20       08e78d6  route repair  -554.3    -      -60.4      0         0    -
53   rx_lane, mended data path             3a144d3  signoff       +12.9     0      +5.4       0         0    2,836
53   rx_codec, mended data path            524092a  repair stage  -929.5    -      -105.4     0         0    -
54   rx_codec, resistance-aware routing    03cd8d4  signoff       -31.4     -2046  +7.4       0         10   3,556
55   rx_lane, enable-gap discard           d6b8db7  signoff       +36.1     0      +7.2       0         0    2,859
55   rx_codec, out_ready over a channel    6c2f328  global route  -539.2    -5917  -98.6      4         -    -
55   rx_codec, grid vias to M8             83cd8f4  routed        +1.1      0      -3.0       0         0    -
55   rx_codec, repair stages               83cd8f4  signoff       +10.7     0      +12.8      0         44   3,560
===  ====================================  =======  ============  ========  =====  =========  ========  ===  =========

The WNS is that of core_clk, the tightest clock at both levels. The TNS of
run 3 and the areas of runs 3 and 4 were not recorded. Run 2 is synthesis
only, so its slack has no wires. Runs 9 and 10 give sign-off's figures
(extracted, worst of func and shift at SS, TT and FF); run 9's hold miss is
in shift mode, and run 10 is the lane's SIGNOFF PASS. Runs 11 and 12 give the
flow's figures after the tree and repair, with the lane as its Liberty view;
both were made with the top scripts in draft, which de70346 then committed
with the shift-mode hold repair added. Run 11 used a lane view without scan,
and run 12's global route was stopped for the cause found in run 11 (overflow
after 10 passes). Their areas include
the taps. A third lane build between runs 9 and 10 was stopped after its
shift hold repair inserted 3,323 buffers on false violations
(rx_lane_signoff.rst). Run 13 rebuilt the lane from the repository on a new
machine; its global route database is the same as run 10's, byte for byte, and
sign-off gave SIGNOFF PASS with the same figures on a GDS streamed without
time stamps. Run 14 is the best of the scratch probes of
rx_codec_global_route.rst (10 passes, a lane view without parasitics), and
run 15 is the build from the repository, whose global route ends with zero
overflow after 16 passes; its figures are after the setup repair, with hold
left to the routed database. Run 16 is that build routed in detail (64
passes, 11 violations left) and judged by the first full top sign-off run,
whose figures it gives (SIGNOFF FAIL, rx_codec_route.rst); its area is
sign-off's cell area of the top. Run 17 rebuilt the lane on a new machine
from the decoder RTL of commit ba252d6 (constant powers of alpha as
localparams and assertions armed at the first reset), which synthesizes to
15,726 cells in place of 15,743; ``make lane-views THREADS=8`` took 1 h 35
min (detailed route 81 minutes, clean after 7 passes), and the full sign-off
run gave SIGNOFF PASS with 28 checks passed (rx_lane_signoff.rst).
Run 18 rebuilt the top on run 17's lane with the fixes of commits e81ed0f
and ea8e8e9 (``make top-views THREADS=10``); its figures are the flow's on
the extracted final database, with the lane's Liberty views, and its worst
setup endpoint is the output scan_out[1] from lane 0 (rx_codec_rebuild.rst).
Runs 19 to 21 stopped at global route with overflow (GRT-0116), so they have
no slack figures; they were made from uncommitted drafts of the scripts of
run 22, each named in rx_codec_closure.rst, with THREADS of 8, 10 and 14, and
run 22 with THREADS=7 from the scripts of the commit that records it
(rx_codec_closure.rst, section 5). Run 23 was built to the global
route with THREADS=7 by the chain of the make recipes and routed by
``make top-views THREADS=13`` (rx_codec_closure.rst, section 6); its figures
are from ``signoff run signoff/rx_codec.toml``, and its global route needed
16 extra iterations. Run 24 was built by ``make top-grt THREADS=7`` and
``make top-route THREADS=13``; its slack figures are the global route's after
repair (hold is left to the routed database), and its detailed route was
stopped in its 13th iteration with 30 violations (rx_codec_run24.rst). Run 25
was built by ``make top-route THREADS=13``; its repair round on routed wires
stopped with DRT-1231, so its views were written from the detailed route's
database outside make, and its figures are from ``signoff run
signoff/rx_codec.toml`` on them (rx_codec_run24.rst, sections 6 and 7).
Run 26 rebuilt the lane (``make lane-views THREADS=8``, SIGNOFF PASS with run
17's figures) and the top (``make top-views THREADS=13``) from commit 44cdde1
on a new machine; its repair round routed the whole die again, and its
figures are sign-off's, with 28 nets above M7 beside the 3 router
violations. Run 27 is the repair stage of commit 8150d37 on run 26's routed
database (``make top-views THREADS=13``), and run 28 the route repair stage
of commit 345aadd on run 27's repaired database. Their areas are sign-off's
cell area (rx_codec_run26.rst). Run 29 rebuilt the top from the floorplan
(``make lane-abstract THREADS=8``, ``make top-views THREADS=13``) on a lane
abstract whose M6 obstruction ended inside the lane's side edges, with the
route repair stage of commit d0124f6; its figures are sign-off's, whose
routing check counted 15 markers and whose LVS found two supply shorts, and
its area is sign-off's cell area (rx_codec_run29.rst). Commit 2e24ca5 undid
the trimmed obstruction. Runs 30 to 32 rebuilt the top from the floorplan
on the full-outline lane abstract (``make lane-abstract THREADS=8`` before
run 30, then ``make top-views THREADS=13``). Runs 30 and 31 were stopped
after their first detailed route, so their slack figures are the global
route's after repair and their DRC column counts the router's violations;
run 31 carried the via keep-outs of commit 9972ae7. Run 32's figures are
sign-off's, whose routing check counted 16 markers, with DRC and LVS clean
(rx_codec_run30.rst). Run 33 is a trial script outside the repository that
routed run 32's global route database in detail with M7 obstructed over the
lanes' side margins; its DRC column counts the router's violations, and
commit 30eb572 puts the same obstruction into the flow.
Run 55's lane gives sign-off's figures and cell area. Its first top start
(commit 6c2f328) was stopped after the global route stage, whose figures
after repair it gives, with the overflow of the full route. The second
start (commit 83cd8f4) gives the extracted routed database at the start of
the repair stage in one row, and sign-off's figures on its final views, from
the route repair stage, in the next (SIGNOFF FAIL; its DRC column counts the
route repair stage's router markers, which sign-off's routing check also
found).

2 Records
=========

- ``rx_lane_width.rst``: the choice of CHIEN_WIDTH from the first synthesis.
- ``rx_lane_place.rst``: the lane outline and placement.
- ``rx_codec_place.rst``: the top's L-shaped die, macros, grid and placement.
- ``rx_lane_cts_grt.rst``: the lane's clock trees and routing, a trial.
- ``rx_lane_signoff.rst``: the lane with scan chains, routed and signed off.
- ``rx_codec_cts.rst``: the top's chains, power grid, clock trees and global
  route.
- ``rx_codec_floorplan_study.rst``: floorplan candidates for the strip
  overflow, at placement and global route, with edited scripts outside the
  repository.
- ``rx_codec_global_route.rst``: the cause of the overflow over the lanes and
  the floorplan and router settings that cleared it.
- ``rx_codec_mutants.rst``: the scan-mode test that lifted the top's mutant
  figure, and the survivors.
- ``rx_codec_route.rst``: the top's detailed route, its first full sign-off
  run, the GDS of the flipped lane, and the repair stage on routed wires.
- ``rx_codec_rebuild.rst``: the top rebuilt with the grid, SRAM stack and
  SRAM clock fixes, and its detailed route.
- ``rx_codec_closure.rst``: the fixes for run 18's misses, the static drop
  study behind the new grid, runs 19 to 22 to global route, the cause of
  their overflow, and run 23, routed and signed off.
- ``rx_codec_run24.rst``: run 24, the repair stage on routed wires as the
  source of the final views, and the cause and fix of the flat shift-mode
  hold miss (the lanes' scan_clk pins).
- ``rx_codec_run26.rst``: runs 26 to 28, the repair round that routes the
  whole die again, the rebuild on a new machine, the sized-up drivers of
  slew misses, the chain inputs' repair margin, the lane branches and the
  route repair stage.
- ``rx_codec_run29.rst``: run 29, the lane's M6 obstruction trimmed and
  undone, the route repair stage's trials (splits, fences, sizing the clock
  branches) and the clock skew set by the top's own trees.
- ``rx_codec_run30.rst``: runs 30 to 33, the tap column beside the macros'
  side edges, the via keep-outs beside the lanes' edges that were taken out
  again, cfg_clk's aim, run 32 signed off up to the routing markers, and
  the trial that keeps M7 off the lanes' margins.
- ``rx_codec_run34.rst``: run 34, the slew limit at the lanes' input pins,
  the notch keep-out, the legalization reach, the route repair's fallback
  to sizing, run 34 signed off up to 13 routing markers, and the trial
  with the lanes' keep-outs in global routing (run 35).
- ``rx_codec_run37.rst``: runs 36 to 45, the top's first SIGNOFF PASS, the keep-outs in global routing
  built, cfg_clk's aim, the route repair's own route over the whole die,
  the split of a net behind the largest buffer, and buffers on long scan
  nets.
- ``rx_codec_run46.rst``: runs 46 to 52, the outline at the specification's
  utilization: the lane at 58% signed off (run 46), the utilization check
  held to one row, the top's die on the new lanes (grid, channels, north
  gap, global route) and its first full run, which is not signed off.
- ``rx_codec_run53.rst``: run 53, both levels on the mended data path: the
  bench tests of the three mends, the shift constraints, the lane's own
  scan_clk insertion, the lane signed off, and the top's clock branches
  that routing sends round the lanes.
- ``rx_codec_run54.rst``: run 54, the top routed in the global router's
  resistance-aware mode: the trials on run 53's clock tree, the clock
  branches at their span, the top at -31.4 ps of setup at sign-off, and
  the sign-off's other failures on the new die.
- ``rx_codec_run55.rst``: run 55, the discard at a lane's enable gap (bench
  tests and the mutants they catch), the lane signed off on it, the top's
  grid vias to M8 in the row channels, the first start with out_ready over
  a column channel, the second start routed with no marker, and its repair
  stages and sign-off (setup and hold met, 44 router markers, 11 slew
  misses, VSS drop 2.12%).
