.. ===========================================================================
.. rx_codec_run34.rst  Top run 34, lane pin slews and the notch
.. ===========================================================================

==============================================================
Run Record: Top Run 34, Slew at the Lanes' Pins and the Notch
==============================================================

Run 32 (commit cf2871b) ended with 16 router markers, a flat setup miss of
-75.6 ps on two chain inputs and a flat shift-mode hold miss of -4.5 ps.
Run 34 is the first build with the lanes' pin slew limit, the notch keep-out
and M7 kept off the lanes' side margins. All figures at SS are nominal
unless called derated.

1 Slew at the Lanes' Input Pins
===============================

The lane's Liberty view (flow/lane_abstract.tcl) holds scalar arcs, taken
with a sharp edge at every input pin, and had no slew limit on its pins.
The top's repair and its electrical check therefore saw no limit there. An
OpenROAD session on run 32's final database and parasitics (a script
outside the repository) read the slew at each of the 432 input pins of the
eight lanes at SS: up to 1,015.7 ps (scan_mode of lanes 0 to 3), 804.6 ps
at lane 3's scan_in[0], up to 723.4 ps on the PHY data of lanes 5 and 7;
266 pins over 60 ps and 239 over 100 ps. Flat timing, which times the
lane's own first cells, read the chain input scan_in[5] into lane 1 at
-75.6 ps, where the lane's first buffer took 176.1 ps behind a 287 ps edge;
sign-off, on the view, read the same path at +4.4 ps.

Commit 6a97c80 writes ``max_transition : 60.0`` into every input pin of the
view but the supplies (54 pins), and stops the view if that count differs
from the lane's inputs (seen to fail with one pin left out). The top's
repair then buffers those nets, and sign-off's electrical check holds them.
The same session on run 34's final database read at most 45.1 ps (lane 4's
core_rst_n), and no pin over 60 ps.

2 The Notch's West Face
=======================

Runs 26 to 32 each ended with an M2 spacing marker at the notch's west face.
A trace of run 32's wires at the marker: net _03573_ ran on M2 to x =
205.173 um, 0.027 um short of the face at 205.2 um, and went up a VIA23 onto
the M3 track beside the face; the via's M2 enclosure stood inside the
spacing to the notch's obstruction. Every row that ends at the face has its
end cap there (375 rows), so the marker came from a routing wire, not a
cell pin. Commit e3187e1 obstructs M3, M5 and M7 over a 0.3 um strip west
of the face, along its height, while the router runs (made and removed with
the lanes' M7 keep-outs; a supply shape in a strip stops the stage, seen to
fail with M2, where the rails run). No router report of run 34 has a marker
at the notch.

3 Run 34
========

Run 34 is ``make top-views THREADS=13``. Its stages up to the repair stage
ran at commit 082713b, and its route repair and final stages at commit
e120ce1, whose scripts all of its stage stamps match (the commits after it
change only comments in flow/rx_codec.tcl and flow/route_repair.tcl). It was started three
times:

- The first start (commit 6a97c80) was stopped at its global route to add
  the notch keep-out.
- The second (commit e3187e1) stopped in the global route stage (DPL-0036):
  repair_design had put a BUFx16f over lane 6's north edge at (149.1, 226.0)
  um, 57 um from the nearest row, beyond the legalizer's default reach.
  Commit 082713b lets every legalization of the top reach past the die; a
  legalization of that stage's database then placed the buffer 32.0 um
  away, in the channel beside the lane.
- The third (commit 082713b) ran from the floorplan. Its route repair
  stage stopped twice in its timing repair (RSZ-0074: the resizer could not
  build the tree of net6069, 13 loads on the worst path, from the global
  routes; in an OpenROAD session on the repair stage's database the warning
  of a pin without a route, EST-0026, reached its limit of 1,000 messages).
  A whole global route ahead of the
  incremental one (commit 027b5b9) did not cure it; commit e120ce1 catches
  that error alone and repairs that round by sizing and threshold swaps
  only. Run 34's route repair took that path.

Stage figures (flow reports, SS setup and FF hold):

- Global route: zero overflow, setup +10.2 ps, hold -0.4 ps. The repair
  after the route found 110 slew misses (184 buffers).
- First detailed route: 16 violations, none at the notch and none at an
  SRAM: full via stacks from M7 to M2 of three nets (net7096 at lane 1's
  east edge, net7907 at lane 4's west edge, net6533 at lane 4's east edge),
  each just inside the M7 keep-out, 0.31 to 0.37 um inside the lane.
- Repair stage: before its round setup -4.6 ps and hold -6.4 ps with 43
  slew or capacitance misses; after it setup -49.2 ps (out_ready into
  out_data[243]_reg, through a clone at the end of a 64 um net), hold +12.8
  ps, 19 violations of the same kind on three nets (net5814, net7974,
  net11220).
- Route repair: setup -1.9 ps (lane 1's scan_out[2] to the port
  scan_out[5]), hold +12.8 ps, 15 violations on the same three nets.

4 Sign-off
==========

``signoff run signoff/rx_codec.toml -j 8`` on run 34: SIGNOFF OPEN, 28
passed, open routing and record (both under pending rows).

- Timing: setup +0.1 ps at SS (func), hold +12.8 ps at FF; shift setup
  +448.8 ps, hold +12.8 ps. Electrical passes with the lanes' new pin limit.
- DRC 0 markers, LVS clean, static drop 1.76% at the top, power 200.6 mW,
  mutants 86.7% (control 90.0%), 193.64 Gb/s, cell area 3,562.7 um^2
  (run 32: 3,499.9), signal wire 326,265 um.
- Routing: 13 router markers, all shorts of three nets' via stacks with
  the lanes' obstruction: net5814 at lane 1's east edge (113.37 to 113.53,
  95.05) um, net7974 at lane 2's east edge (113.29 to 113.49, 133.07) um and
  net11220 at lane 4's east edge (227.99 to 228.17, 136.42) um. The lane's
  shapes stand 1.08 um inside its side edges, so no wire meets one; DRC and
  LVS pass. None at the notch or at an SRAM (run 32: 16).

Cause of the remaining markers, read from the router's reports: each net
runs on M7 over a lane along the inner edge of the M7 keep-out, from the
lane's north or south edge, and turns down to M2 there to reach a cell in
the channel beside the lane. M7 is the only layer open over a lane, and it
runs upright, so a net can only turn in the channel. The global router's
cells are 0.57 um wide, and the cell that straddles a lane's edge holds
M7 tracks on both sides of it; the keep-out (0.3 um) exists only during
detailed routing, so the global route still counts those tracks. The
next step is to keep the strips during global routing too and make them at
least one global-routing cell wide (0.6 um); section 6 tries it.

5 Measured by the Project's Scripts
===================================

``make -k measure-flat-timing measure-clock-insertion measure-gray
measure-slvt measure-utilization MEASURE_DIR=build/measure
MEASURE_THREADS=3`` on run 34 during sign-off, and ``make measure-ir``
after it:

- Flat timing: func SS setup -12.3 ps on scan_in[10] into lane 3's
  u_locked_sync.meta_reg/SI (run 32: -75.6 ps), and -0.7, -0.3 and -0.0 ps
  on three out_ready paths (4 endpoints, TNS -13.3 ps); func FF hold +5.3
  ps; shift FF hold +0.9 ps (run 32: -4.5 ps on lane 3's PHY inputs); shift
  SS setup met. FAIL on func SS.
- Clock insertion and skew, flat with derates: core_clk and cfg_clk 503.6
  ps and 100.1 ps at SS against 600 and 100 ps (run 32: 95.3 ps), between
  the gearbox register u_gearbox.g_slice[0].u_slice.buffer[3]_reg (late)
  and the cfg_clk register s_axi_rdata[26]_reg (early); 314.5 and 77.2 ps
  at FF. rclk: at most 490.1 ps and 17.7 ps at SS. FAIL on the core_clk
  skew at SS.
- Gray report, SLVT share (whole 3.2%, top 4.6%), utilization (top 52.8%,
  lane 55.4%, channels 4.09 to 8.10 um) and the static drop sums (VDD
  2.08%, VSS 2.06% against 2.5%) pass.

The SRAM figures rest on the kit's typical-only SRAM models and are
estimates.

6 Keep-outs in Global Routing (Run 35, Trial)
=============================================

Run 35 is a script outside the repository on run 34's global route
database, at 7 threads: the lanes' M7 strips widened to 0.6 um and, with
the notch strips, present during a whole global route (30 congestion
iterations) and removed after it, then fill and the detailed route with the
same strips, as the flow's detailed route makes them. The global route
reached zero overflow; the detailed route went from 11,204 violations in its
first iteration to 0 in its seventh, and ended there (run 34's first detailed
route: 16). The run has no repair stages, extraction or sign-off.

The commit after this record puts that into the flow (flow/rx_codec.tcl):
the lanes' strips are 0.6 um, and every whole global route of the top (the
global route stage, the route repair stage) runs with the strips, which an
OpenROAD session on run 34's global route database created and removed
around a global route (the notch's own 30 obstructions stayed); incremental
global routes run without them. The top has not yet been built with it.

