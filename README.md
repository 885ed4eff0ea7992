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
gave SIGNOFF PASS on its routed GDS with scan chains (commit 743ed54, recorded in
`runs/signoff.csv`), and again, with the same figures, on a rebuild from the
repository at commit 11eebe8 (runs/runs.rst, run 13). The top `rx_codec` is not
signed off. With the floorplan of commit a86983f (deskew SRAMs in the pocket,
out_ pins over the upper lanes with their buffers, a north gap) and the router
settings of runs/rx_codec_global_route.rst, its global route ends with zero
overflow (design review R14 and R17 closed). Its detailed route has not yet
ended, so no top GDS, top views or top sign-off run exists yet. The table
below gives each target of the specification against the latest measured
figure. Figures that rest on the kit's typical-only SRAM models or on the
lane's Liberty view are estimates.

RTL freeze: commit 5556360. After it, an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and measured figures

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, top bench workload | >= 193.6 Gb/s | 193.64 Gb/s | signoff bench rx_codec, 5556360 | met |
| Decoder latency | <= 30 core cycles | 17 to 19 cycles at the lane ports | signoff run rx_lane, 743ed54 | met |
| Lane setup and hold, func and shift, SS/TT/FF | met | setup +14.7 ps (func SS), hold +4.2 ps (FF) | signoff run rx_lane, 743ed54 and 11eebe8 (runs/rx_lane_signoff.rst) | met, SIGNOFF PASS |
| Top setup and hold | met | after global route, flow's figures: setup -67.0 ps SS (TNS -288 ps), hold -17.0 ps FF; hold is left to the routed database | runs/runs.rst, run 15, 3ea7aa0 | open: not routed, no hold repair after global route |
| Flat timing across the hierarchy | met | not run | scripts/flat_timing.tcl | open: no routed top |
| Lane utilization at freeze | 58% | 55.4% | signoff run rx_lane, 743ed54 | open: 2.6 points under; the outline was sized for 15% growth after synthesis and the lane grew 9.6% by scan and 9% by the tree and repair |
| Top utilization at freeze | 52% | 50.9% after global route (project's definition) | make measure-utilization on the top's global_route.odb, 3ea7aa0 | open: 1.1 points under; the north gap costs about one point |
| Channels between partitions | <= 12 um | 4.09 to 8.10 um | make measure-utilization, 3ea7aa0 | met |
| core_clk insertion and skew | <= 600 ps, <= 100 ps across the hierarchy | lane alone 236.5 ps mean, 27.3 ps spread (SS); top branches 430.6 to 439.4 ps against a 432.7 ps target at SS, lane insertion included | runs/rx_lane_signoff.rst; runs/rx_codec_cts.rst | open: flat measurement needs a routed top |
| rclk insertion and skew | <= 600 ps, <= 80 ps in a lane | lane 131.3 ps mean, 5.2 ps spread (SS); top branches 31 to 269 ps to the lane pins | runs/rx_lane_signoff.rst; runs/rx_codec_cts.rst | within the limits in the lane; open flat |
| Gray buses, delay and spread | <= 700 ps, <= 150 ps | lane alone: write pointer 251.5 / 59.5 ps at SS, 124.8 / 30.2 ps at FF; read pointer 131.2 / 54.2 ps at SS, 66.9 / 28.4 ps at FF | make measure-gray, 743ed54 | met in the lane; the flat report of all 16 buses waits for a routed top |
| SLVT share | <= 35% of cells | lane 2.9%, top 4.0% (after global route), whole 3.1% | make measure-slvt, 3ea7aa0 | met so far |
| Static IR drop | <= 2.5% per rail, 0.5% lane and 2.0% top | lane 0.36% (signoff); top 1.31% VDD, 1.55% VSS (flow's analysis, placed, estimate) | signoff run rx_lane, 743ed54; runs/rx_codec_cts.rst | open: no top sign-off run |
| Scan chains | <= 2,000 flops, lockups, no synchronizer last | lane 744, 1,200, 1,201; top 1,960 and 1,960 with one lockup; the shift simulation of the placed top netlist of 3ea7aa0 with the routed lane netlist passes through all 26 chains (2,260 cycles) | make lane-scan-check; tests/scan_shift/run_shift.tcl rx_codec on build/rx_codec/placed.v, 3ea7aa0 | met |
| Top mutants | >= 85% | 26 of 30 (86.7%), control 18 of 20 | signoff run rx_codec --only design,bench,mutants, b018a82 | met; survivors listed in runs/rx_codec_mutants.rst |

## Layout

The routed lane (standard cells blue):

![rx_lane routed](runs/rx_lane_routed.png)

The top after placement (lanes green, SRAMs orange, standard cells blue) is in
`runs/rx_codec_placed.png`; the top has no routed layout yet.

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
modes' SDC; `make top-grt` builds the top through global routing, and
`top-views` is written for the rest of the top flow. `make lane-scan-check`
shifts through the lane's chains, and `make measure` runs the project's own
measurements (flat timing, insertion and skew, the Gray report, SLVT share,
utilization and the IR sum), each of which fails on a missing input.
