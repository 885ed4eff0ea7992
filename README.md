# Frymburk-RTM Receive Codec

The receive codec of the Frymburk-RTM optical cable-end retimer. It takes eight
25.6 Gb/s fiber lanes from the PHY, finds the codeword alignment of each lane,
decodes the inner extended BCH(512,484) code (t = 3), removes up to 24 core
cycles of lane skew and delivers 193.6 Gb/s of outer-coded data as 256-bit rows
on a valid/ready bus. An AXI4-Lite port sets lane enables and thresholds and
reads counters. It is built on ASAP7 at a 1.125 GHz core clock as eight copies
of the hardened lane partition `rx_lane` inside the top `rx_codec`, with 16 SRAM
macros at the top.

The lane partition `rx_lane` is signed off: `signoff run signoff/rx_lane.toml`
gave SIGNOFF PASS on its routed GDS with scan chains, last on a rebuild from
commit ba252d6 (runs/runs.rst, run 17, recorded in `runs/signoff.csv`). The
top `rx_codec` is not signed off. Its latest build (run 18, scripts of commit
ea8e8e9, runs/rx_codec_rebuild.rst) is routed with 8 router violations left,
streamed to GDS with the lanes' layout and written as views. A sign-off run
on it without drc, mutants and coverage reads setup -36.9 ps at SS (12
deskew endpoints) and -72.1 ps on five far-lane scan outputs, and hold -7.4 ps
at FF (2 endpoints), against -62.2 ps and -17.9 ps (61 endpoints) in run 16.
The top's misses (timing, slew on one net, routing, IR drop) each stand in
`signoff/pending`. The table below gives each target of the specification
against the latest measured figure. Figures that rest on the kit's
typical-only SRAM models or on the lane's Liberty view are estimates.

RTL freeze: commit 5556360. After it, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The decoder change
of commit ba252d6 came from the top's gate-level runs from random starts and
from the bench's run time.

## Targets and measured figures

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, top bench workload | >= 193.6 Gb/s | 193.64 Gb/s | signoff run rx_codec --only lock,design,bench,mutants, 1f30b56 | met |
| Top bench run time | <= 40 s for the eight runs (sign-off's bar) | 13.3 s in Verilator | signoff run rx_codec --only lock,design,bench,mutants, 1f30b56 | met since the constant powers of alpha became localparams (ba252d6); 52 s before |
| Decoder latency | <= 30 core cycles | 17 to 19 cycles at the lane ports | signoff run rx_lane, ba252d6 (run 17) | met |
| Lane setup and hold, func and shift, SS/TT/FF | met | setup +23.2 ps (func SS), hold +5.3 ps (FF) | signoff run rx_lane, ba252d6 (run 17, runs/rx_lane_signoff.rst) | met, SIGNOFF PASS |
| Top setup and hold | met | setup -36.9 ps at SS (12 deskew endpoints), outputs scan_out[1] and four more far-lane scan outputs down to -72.1 ps; hold -7.4 ps at FF (2 endpoints), -0.4 ps in shift | signoff run rx_codec without drc, mutants and coverage, ea8e8e9 (run 18, runs/rx_codec_rebuild.rst) | open: the scan_out pins stand at the far end of the notch face |
| Flat timing across the hierarchy | met | func: setup -89.8 ps at SS (15 endpoints), hold -17.9 ps at FF (63); shift figures wrong (the script's gated scan clock loses the top's tree latency) | make measure-flat-timing, bf0897a | open |
| Top layout: routing, DRC, LVS | clean | router 8 violations (M6 beside lanes 0 and 5, M7 at the lanes grid's VSS strap ends); DRC not run on this GDS; LVS see the sign-off run | make top-views, ea8e8e9 (run 18); DRC of run 16: deck clean | open: the out_ pin and bank SRAM shorts of run 16 are gone |
| Gate-level runs from random starts | pass | every top gate-level run passes (16 items) | signoff run rx_codec, ea8e8e9 (run 18) | met since the decoder's assertions are armed at the first reset (ba252d6) |
| Lane utilization at freeze | 58% | 55.4% | signoff run rx_lane, 743ed54 | open: 2.6 points under; the outline was sized for 15% growth after synthesis and the lane grew 9.6% by scan and 9% by the tree and repair |
| Top utilization at freeze | 52% | 50.9% on the routed top (project's definition) | make measure-utilization, bf0897a | open: 1.1 points under; the north gap costs about one point |
| Channels between partitions | <= 12 um | 4.09 to 8.10 um | make measure-utilization, bf0897a | met |
| core_clk insertion and skew | <= 600 ps, <= 100 ps across the hierarchy | flat with derates: 527.7 ps and 133.8 ps at SS, 324.2 ps and 85.6 ps at FF | make measure-clock-insertion, bf0897a | open: skew 33.8 ps over at SS |
| rclk insertion and skew | <= 600 ps, <= 80 ps in a lane | flat: at most 435.6 ps (lane 5) and 16.5 ps at SS | make measure-clock-insertion, bf0897a | met |
| Gray buses, delay and spread | <= 700 ps, <= 150 ps | flat, all 16 buses: write pointer 251.5 / 59.5 ps at SS and 124.8 / 30.2 ps at FF (worst); read pointer 131.2 / 54.2 ps at SS | make measure-gray on the routed views, bf0897a | met |
| SLVT share | <= 35% of cells | lane 2.9%, top 4.0%, whole 3.1% on the routed views | make measure-slvt, bf0897a | met |
| Static IR drop | <= 2.5% per rail, 0.5% lane and 2.0% top | lane 0.33% and top 4.23% (VDD), sum 4.56%; VSS sum 4.47% | signoff run rx_codec, bf0897a; make measure-ir | open: the top's drop is twice its share, worst at the deskew SRAMs |
| Scan chains | <= 2,000 flops, lockups, no synchronizer last | lane 744, 1,200, 1,201; top 1,960 and 1,960 with one lockup; the shift simulation of the placed top netlist of 3ea7aa0 with the routed lane netlist passes through all 26 chains (2,260 cycles) | make lane-scan-check; tests/scan_shift/run_shift.tcl rx_codec on build/rx_codec/placed.v, 3ea7aa0 | met |
| Top mutants | >= 85% | 26 of 30 (86.7%), control 18 of 20 | signoff run rx_codec --only lock,design,bench,mutants, 1f30b56 | met at the bar: mutant 4 counts as caught only when its equivalence proof ends in time (a run under load counted it as a survivor, 25 of 30); survivors listed in runs/rx_codec_mutants.rst |

## Layout

The routed lane (standard cells blue):

![rx_lane routed](runs/rx_lane_routed.png)

The routed top (lanes green, SRAMs orange, standard cells blue):

![rx_codec routed](runs/rx_codec_routed.png)

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the SRAM simulation models |
| tb/ | self-checking benches of rx_lane and rx_codec |
| model/ | bit-accurate reference model (Python) and the generator of tests/cases/ |
| tests/ | model self tests, generated cases, floorplan checks, scan shift and four-state simulations, cases of the own measurements |
| constraints/ | SDC by level and mode (func, shift), in ps and fF |
| flow/, mk/ | Yosys and OpenROAD Tcl, one script a stage, and the make files of the top and the measurements |
| scripts/ | the project's own measurements, run by `make measure` |
| designs/, signoff/ | design descriptions and sign-off configurations by level |
| doc/ | specification (plan.rst), interface (interface.rst), review table (design_review.rst) |
| runs/ | run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make -j2 ci

`make ci` runs the model self tests, `signoff lock`, the four-state reset
simulation of both levels (`tests/four_state/run.sh`), `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the lane flow through
placement with its floorplan check, and `signoff run --early` on the lane's
global placement and on the top's synthesized netlist, two targets at a time
with `-j2`. `.ci/run` installs the packages and calls it. `build/` should be a link to a cache folder.

Other targets: `make lane-views` builds the lane to GDS, LEF, Liberty for SS,
TT and FF, netlist and SPEF, and `make lane-handoff` collects them with both
modes' SDC; `make top-views` builds the top to GDS, LEF, Liberty,
netlist and SPEF, and `make top-eco` runs the repair stage on the routed top
(not yet part of the chain to the final views). `make lane-scan-check`
shifts through the lane's chains, and `make measure` runs the project's own
measurements (flat timing, insertion and skew, the Gray report, SLVT share,
utilization and the IR sum), each of which fails on a missing input.
