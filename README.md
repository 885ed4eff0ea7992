# Frymburk-RTM Receive Codec

The receive codec of the Frymburk-RTM optical cable-end retimer. It takes eight
25.6 Gb/s fiber lanes from the PHY, finds the codeword alignment of each lane,
decodes the inner extended BCH(512,484) code (t = 3), removes up to 24 core
cycles of lane skew and delivers 193.6 Gb/s of outer-coded data as 256-bit rows
on a valid/ready bus. An AXI4-Lite port sets lane enables and thresholds and
reads counters. It is built on ASAP7 at a 1.125 GHz core clock as eight copies
of the hardened lane partition `rx_lane` inside the top `rx_codec`, with 16 SRAM
macros at the top.

The design is not signed off. It has been taken through placement at both
levels, and the lane has been routed as a trial (0 router violations). No
GDS or full `signoff run` exists yet, and the
run records in `runs/` say what was run. The table below gives each target of
the specification against the latest measured figure. Figures from the top
rest on the lane's pre-clock-tree Liberty model and the kit's typical-only SRAM
models, and are estimates.

## Targets and measured figures

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, top bench workload | >= 193.6 Gb/s | 193.63 Gb/s (source rate 193.64 at +200 ppm) | signoff bench rx_codec, workload run, e9dacc2 with the bench in rework | open: the top bench does not pass every run yet |
| Decoder latency | <= 30 core cycles | 17 cycles from the last PHY word to the first payload word at the ports; 22 cycles from decoder entry in the decoder's unit test | signoff bench rx_lane, 957787d | open: measured at the ports only |
| Lane size, CHIEN_WIDTH 64 | planned 26,000 cells | 15,758 cells, 2,380 um^2 after synthesis | runs/rx_lane_width.rst, 957787d | recorded |
| Lane core_clk WNS at placement, SS | >= -45 ps | +33.1 ps | runs/rx_lane_place.rst, 957787d | met at placement |
| Top core_clk WNS at placement, SS | >= -45 ps | +4.8 ps (estimate) | runs/rx_codec_place.rst, 957787d | met at placement |
| Lane utilization at freeze | 58% | 57.3% projected (45.4% placed, no scan) | runs/rx_lane_place.rst, 957787d | open until freeze |
| Top utilization at freeze | 52% | 51.9% derived, 53.8% by the floorplan check | runs/rx_codec_place.rst, 957787d | open: the two definitions are to be made one |
| Channels between partitions | <= 12 um | 4.09 to 8.10 um | runs/rx_codec_place.rst, 957787d | met |
| Setup and hold, both modes, SS and FF | met | lane routed and extracted (trial, func, flow's figures): setup +17.6 ps SS, hold +10.2 ps FF; top: setup at placement only | runs/rx_lane_cts_grt.rst, cec7549 | open |
| core_clk insertion and skew | <= 600 ps, <= 100 ps across the hierarchy | lane alone, routed: 229 ps mean insertion, 21.8 ps spread at SS; no top tree | runs/rx_lane_cts_grt.rst, cec7549 | open |
| rclk insertion and skew | <= 600 ps, <= 80 ps | 128 ps mean insertion at SS, 2.9 ps spread (lane routed, trial, register clock pins) | runs/rx_lane_cts_grt.rst, cec7549 | within the limits in the lane alone; open until sign-off |
| Gray buses, delay and spread | <= 700 ps, <= 150 ps | worst crossing path in a lane has 116 ps of slack against its 700 ps bound at placement | runs/rx_lane_place.rst, 957787d | open: no per-bus report yet |
| SLVT share | <= 35% of cells | 3.2% lane, 3.4% top | runs/, 957787d | met at placement |
| Static IR drop | <= 2.5% per rail | not run; the top grid has 18 unconnected rail pieces a net | runs/rx_codec_place.rst | open |

## Layout

The top after placement (lanes green, SRAMs orange, standard cells blue):

![rx_codec placed](runs/rx_codec_placed.png)

The lane after placement is in `runs/rx_lane_placed.png`.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the SRAM simulation models |
| tb/ | self-checking benches of rx_lane and rx_codec |
| model/ | bit-accurate reference model (Python) and the generator of tests/cases/ |
| tests/ | model self tests, generated cases, floorplan check |
| constraints/ | SDC by level and mode (func, shift), in ps and fF |
| flow/ | Yosys and OpenROAD Tcl, one script a stage |
| designs/, signoff/ | design descriptions and sign-off configurations by level |
| doc/ | specification (plan.rst), interface (interface.rst), review table (design_review.rst) |
| runs/ | run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

`make ci` runs the model self tests, `signoff lock`, `signoff run --only
lock,design,bench,mutants` at both levels, the lane flow through placement with
its floorplan check, and `signoff run --early` on the lane's global placement
and on the top's synthesized netlist. `.ci/run` installs the packages and
calls it. `make lane-place` and `make top-place` build the levels through
placement, and `make check-floorplan check-top-floorplan` hold them to the
floorplan targets; `build/` should be a link to a cache folder.

Two branches of the flow are in trial and not yet part of the main flow or
CI: `make lane-scan lane-scan-check` swaps and stitches the lane's three scan
chains on a copy of the database and shifts a pattern through every chain in
Icarus, and `make lane-cts lane-grt lane-route lane-final` builds the lane's
clock trees and routes it.
