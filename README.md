# Frymburk-RTM Receive Codec

The receive codec of the Frymburk-RTM optical cable-end retimer. It takes eight
25.6 Gb/s fiber lanes from the PHY, finds the codeword alignment of each lane,
decodes the inner extended BCH(512,484) code (t = 3), removes up to 24 core
cycles of lane skew and delivers 193.6 Gb/s of outer-coded data as 256-bit rows
on a valid/ready bus. An AXI4-Lite port sets lane enables and thresholds and
reads counters. It is built on ASAP7 at a 1.125 GHz core clock as eight copies
of the hardened lane partition `rx_lane` inside the top `rx_codec`, with 16 SRAM
macros at the top.

The outline follows the specification's utilization at both levels (the
locked goals on die_area_um2, plan section 5.1). The lane partition `rx_lane`
is signed off on it: `signoff run signoff/rx_lane.toml` gave SIGNOFF PASS with
27 checks passed on run 55 (commit d6b8db7, runs/rx_codec_run55.rst), recorded
in `runs/signoff.csv`: die 107.136 x 49.140 um (5,264.7 um^2 against 5,270),
setup +36.1 ps at SS and hold +7.2 ps at FF, 0 router and DRC markers, LVS
clean. Its utilization, which sign-off does not judge, reads 58.38% and
misses the window of one row's step about 58% by 2.3 um^2 of cells (listed
in signoff/pending). Run 55 carries the mend of a lane's enable gap (a short
low of the enable left a codeword missing behind a marker), on top of run
53's three data-path mends, each with a bench test that fails on the RTL
before it.
The top `rx_codec` has a die of 339.444 x 222.750 um (bounding box 75,611
um^2 against 75,750, which sign-off's goals check passes) and is not
signed off on it. Run 55 (commit 83cd8f4, runs/rx_codec_run55.rst), the
first top run on the enable-gap mend and on a grid whose row-channel M7
pieces keep their vias to M8, reached its final views, and `signoff run
signoff/rx_codec.toml` on them gave SIGNOFF FAIL with 24 checks passed:
setup (+10.7 ps at SS) and hold (+12.8 ps at FF), both estimates on the
lane's Liberty view, port skew (35.7 ps against 44.4) and the mutants passed, and the VDD drop fell from 4.13% to 1.46%;
it failed on 44 router markers that the route repair stage's whole-die
route left at two places (routing, DRC and LVS), 11 slew misses on six
long nets whose drivers are already the largest, and a VSS drop of 2.12%
against 2.0% in one row channel.
The top's SIGNOFF PASS of run 45 (commit 0244b6d, 29 checks, recorded in
`runs/signoff.csv`) is on the old die of 77,666 um^2, which the locked goal
now fails; its figures stay in the table, marked so.
The table below gives each target of the specification
against the latest measured figure. Figures that rest on the kit's
typical-only SRAM models or on the lane's Liberty view are estimates.

RTL freeze: commit 5556360. After it, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The decoder change
of commit ba252d6 came from the top's gate-level runs from random starts and
from the bench's run time, and the mends of commits 691bc70, 41caded and
d6b8db7 from faults on legal input, each with a bench test that fails on the
RTL before it.

## Targets and measured figures

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, top bench workload | >= 193.6 Gb/s | 193.64 Gb/s | signoff run rx_codec --only lock,design,bench,mutants,coverage, d6b8db7; full run 45, 0244b6d | met |
| Top bench run time | <= 40 s for the runs (sign-off's bar) | 22.7 s for the twelve runs in Verilator, with a layout run beside them | signoff run rx_codec --only lock,design,bench,mutants,coverage, d6b8db7 | met; the enable-gap runs (seeds 11 and 12) add 2.5 s |
| Decoder latency | <= 30 core cycles | 17 to 19 cycles at the lane ports | signoff run rx_lane, ba252d6 (run 17) | met |
| Lane setup and hold, func and shift, SS/TT/FF | met | setup +36.1 ps (func SS), hold +7.2 ps (FF) | signoff run rx_lane, d6b8db7 (run 55, runs/rx_codec_run55.rst) | met, SIGNOFF PASS with the enable-gap mend; run 53: +12.9 / +5.4 ps |
| Lane outline (die area goal) | <= 5,270 um^2 | 5,264.7 um^2 (107.136 x 49.140 um) | signoff run rx_lane, d6b8db7 (run 55) | met, SIGNOFF PASS |
| Top bounding box (die area goal) | <= 75,750 um^2 | 75,611.2 um^2 (339.444 x 222.750 um) | signoff run rx_codec on run 54, 03cd8d4 | met: the goals check passes on it; the top is not signed off on this die (run 45: 77,666.1 um^2) |
| Top setup and hold | met | sign-off on run 55: setup +10.7 ps at SS, hold +12.8 ps at FF (estimates, on the lane's Liberty view and the typical-only SRAM models); 11 pins over the 0.32 ns slew limit, worst place5744/A 0.396 ns at SS | signoff run rx_codec on run 55, 83cd8f4 (runs/rx_codec_run55.rst) | setup and hold met on the new die; open: the slew misses (electrical), on six 60 to 150 um nets whose drivers are the largest of their kind; run 54 read -31.4 / +7.4 ps |
| Flat timing across the hierarchy | met | func: setup +10.7 ps at SS, hold +7.2 ps at FF; shift: setup met, hold -2.3 ps at FF on the chain input scan_in[8] into lane 2 (2 endpoints); the lanes' outputs into the top's registers in shift: hold +26.1 ps at FF at worst (lane 0) | make measure-flat-timing (scripts of 60dfec3) on run 55's final views (top 83cd8f4, lane d6b8db7) | func met on the new die; open: the shift hold miss on two chain inputs (signoff/pending), which sign-off passes on the lane's Liberty view; run 45 (old die) read -5.0 ps of func setup on a chain input |
| Top layout: routing, DRC, LVS | clean | sign-off on run 55: 44 routing markers (13 shorts), DRC M4.AUX.3, M6.AUX.3, M6.S.1 and M6.S.2 at the same places, LVS 9 shorts | signoff run rx_codec on run 55, 83cd8f4 | open: the route repair stage's whole-die route ended with 44 markers by deskew slice 0's SRAM and along lane 4's west edge, where the repair stage's route had left 2; run 45 (0244b6d, old die) was clean, SIGNOFF PASS |
| Gate-level runs from random starts | pass | every top gate-level run passes | signoff run rx_codec, 0244b6d (run 45) | met since the decoder's assertions are armed at the first reset (ba252d6) |
| Lane utilization at freeze | 58%, within one row's step (0.33 points) | 58.38% (2,879.0 um^2 of cells with taps over 4,931.8 um^2) | scripts/utilization.tcl on run 55's lane (d6b8db7) | open, 2.3 um^2 over the window (signoff/pending); run 53 read 57.91% |
| Top utilization at freeze | 52%, within one row's step (0.24 points) | 51.98% (3,962.8 um^2 of cells with taps and 6,435.1 um^2 of SRAMs over 20,005.1 um^2) | scripts/utilization.tcl on run 55's final.odb, 83cd8f4 | met; run 54 read 51.95% |
| Channels between partitions | <= 12 um | 5.90 to 8.02 um | scripts/utilization.tcl on run 55's final.odb, 83cd8f4 | met |
| core_clk insertion and skew | <= 600 ps, <= 100 ps across the hierarchy | flat with derates: 505.4 ps and 98.9 ps at SS; FF 316.6 ps and 78.8 ps | make measure-clock-insertion on run 45, 0244b6d | met on the old die of run 45 (77,666 um^2); not measured on the new one. Sign-off's port skew of core_clk passes on run 55 (83cd8f4): 35.7 ps at SS against 44.4 ps (run 54: 73.9 ps, from the repair stage's useful skew on out_data registers, now held inside the window) |
| rclk insertion and skew | <= 600 ps, <= 80 ps in a lane | flat: at most 487.7 ps (lane 7) and 17.7 ps at SS | make measure-clock-insertion on run 45, 0244b6d | met; on the old die of run 45 (77,666 um^2), not yet measured on the new one |
| Gray buses, delay and spread | <= 700 ps, <= 150 ps | flat, all 16 buses: write pointer 256.3 / 70.5 ps and read pointer 179.7 / 103.9 ps at SS (worst), FF 125.4 ps at most | make measure-gray on run 45, 0244b6d | met; on the old die of run 45 (77,666 um^2), not yet measured on the new one |
| SLVT share | <= 35% of cells | lane 2.9%, top 4.6%, whole 3.2% on the routed views | make measure-slvt on run 45, 0244b6d | met; on the old die of run 45 (77,666 um^2), not yet measured on the new one |
| Static IR drop | <= 2.5% per rail, 0.5% lane and 2.0% top | VDD: lane 0.32%, top 1.76%, sum 2.08%; VSS: lane 0.33%, top 1.73%, sum 2.06% | signoff run rx_codec on run 45, 0244b6d, and rx_lane on run 26; make measure-ir | met on the old die of run 45. On the new die, run 55 (83cd8f4, with the grid stage's vias from the row channels' shortened M7 pieces to M8): sign-off's ir reads VDD 1.46% (run 54: 4.13%) and VSS 2.12% against 2.0% at the top, worst in a row channel at 154 to 174 um, 112.9 to 115.6 um, where three shortened VSS pieces overlapping their M8 strap by 0.4 um had no via to it: open. The grid stage gives them a via array from commit 669975c (VSS pieces without one: 4 to 1 on the grid stage's database); the drop on that grid has not been measured. Sign-off adds the specified SRAM power to each SRAM's Liberty power (8.2 mW a deskew SRAM against 2 mW), which the specification does not |
| Scan chains | <= 2,000 flops, lockups, no synchronizer last | lane 744, 1,200, 1,201; top 1,960 and 1,960 with one lockup; the shift simulation of the placed top netlist of 3ea7aa0 with the routed lane netlist passes through all 26 chains (2,260 cycles) | make lane-scan-check; tests/scan_shift/run_shift.tcl rx_codec on build/rx_codec/placed.v, 3ea7aa0 | met |
| Top mutants | >= 85% | 26 of 30 (86.7%; two proved equivalent and redrawn), control 18 of 20 | signoff run rx_codec on run 55, 83cd8f4 (full run, beside a layout run of 12 threads); --only lock,design,bench,mutants,coverage, d6b8db7 | met at the bar; a run under a loaded machine left the Chien search failure flag mutant unproven and counted it a survivor (25 of 30), as in earlier CI runs at patience 4; survivors listed in runs/rx_codec_mutants.rst |

## Layout

The routed lane of run 55 (standard cells blue):

![rx_lane routed](runs/rx_lane_routed.png)

The top on the new die, run 55's final database after its repair stages, not signed off (lanes green, SRAMs orange, standard cells blue, the notch pink):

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
netlist and SPEF, the top's final views coming from the route repair stage
(`make top-route-repair`) after the repair stage on the routed wires (`make
top-eco`). `make lane-scan-check`
shifts through the lane's chains, and `make measure` runs the project's own
measurements (flat timing, insertion and skew, the Gray report, SLVT share,
utilization and the IR sum), each of which fails on a missing input.
