# Frymburk-RTM Receive Codec

The receive codec of the Frymburk-RTM optical cable-end retimer. It takes eight
25.6 Gb/s fiber lanes from the PHY, finds the codeword alignment of each lane,
decodes the inner extended BCH(512,484) code (t = 3), removes up to 24 core
cycles of lane skew and delivers 193.6 Gb/s of outer-coded data as 256-bit rows
on a valid/ready bus. An AXI4-Lite port sets lane enables and thresholds and
reads counters. It is built on ASAP7 at a 1.125 GHz core clock as eight copies
of the hardened lane partition `rx_lane` inside the top `rx_codec`, with 16 SRAM
macros at the top.

The design is not signed off. The table below gives each target of the
specification against the latest measured figure.

## Targets and measured figures

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput (top bench workload) | >= 193.6 Gb/s | not yet measured | | open |
| Decoder latency (lane bench, at the ports) | <= 30 cycles | 17 cycles from the last PHY word | signoff bench rx_lane | open (bound at the ports only) |
| Lane cells (CHIEN_WIDTH 64, synthesis) | planned 26,000 | 15,737 | runs/rx_lane_synth.rst | recorded |
| Lane core_clk WNS at placement, SS | >= -45 ps | +81 ps (CHIEN_WIDTH 32) | runs/rx_lane_place.rst | open (64 not placed) |
| Top core_clk WNS at placement, SS | >= -45 ps | not yet placed | | open |
| Utilization at freeze | 58% lane, 52% top | not yet | | open |
| Setup and hold, both modes, SS and FF | met | not routed | | open |
| core_clk insertion and skew | <= 600 ps, <= 100 ps | no clock tree | | open |
| rclk insertion and skew | <= 600 ps, <= 80 ps | no clock tree | | open |
| Gray buses, delay and spread | <= 700 ps, <= 150 ps | not routed | | open |
| SLVT share | <= 35% of cells | 3.8% (lane, placed) | runs/rx_lane_place.rst | open |
| Static IR drop | <= 2.5% per rail | not run | | open |

## Layout

The lane and top pictures are added to `runs/` as the levels are placed.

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

`make ci` runs the model self tests, `signoff run --only lock,design,bench,mutants`
at both levels, the lane flow through global placement, the floorplan check
and `signoff run --early` at both levels. `.ci/run` installs the packages and
calls it. `make lane-place` and `make top-place` build the levels through
placement; `build/` should be a link to a cache folder.
