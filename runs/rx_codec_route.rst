.. ===========================================================================
.. rx_codec_route.rst  Top detailed route and repair on the routed wires
.. ===========================================================================

=========================================
Run Record: Top Detailed Route and Repair
=========================================

1 Detailed Route
================

The top was routed in detail by ``make top-views THREADS=8`` from the global
route of run 15 (commit 3ea7aa0 scripts, unchanged since), on the lane of run
13. The router keeps to M2 to M7 (no wire on M8 or M9) and ran to its limit of 64
passes in 3 h 34 min, skipping seven late passes as stalled. The first pass
took 27 minutes and the second 30; from the fourth on, a pass took 2 to 4
minutes. The violations after each pass are listed below.

==============  ==========================================================
Passes          Violations after each pass
==============  ==========================================================
0 to 9          10,790, 1,678, 1,275, 164, 128, 121, 106, 105, 94, 58
10 to 19        58, 45, 39, 39, 39, 39, 39, 53, 34, 34
20 to 29        26, 26, 20, 20, 20, 24, 20, 20, 20, 20
30 to 39        16, 16, 20, 16, 16, 16, 16, 16, 16, 14
40 to 49        14, 13, 12, 12, 12, 11, 11, 11, 11, 11
50 to 64        11 after each pass that ran (54 to 56 and 61 to 64 skipped)
==============  ==========================================================

The route ended with 11 violations (reports/detail_route_drc.rpt), listed
below by kind. The out_ pins stand on M7 at the north edge, and five of their
nets touch the M7 VDD straps at x = 140.8 and 162.5 to 162.8 um, within 1.2
um of the edge. Three M6 wires touch the edge of a lane's obstruction (lanes 0
and 5), and two nets touch the M7 VSS straps at y = 169.14 um.

===================================  =====  =======================================
Kind                                 Count  Nets
===================================  =====  =======================================
short or spacing to VDD on M7        5      out_data[65], [67], [69], [70], [133]
short to VSS on M7                   2      two top nets at y = 169.14 um
short to a lane's obstruction, M6    3      two nets beside lanes 0 and 5
spacing to an obstruction, M2        1      scan_in[1]
===================================  =====  =======================================

The final stage wrote the views from this database. The flow then read setup
-62.2 ps at SS (TNS -309.6 ps) and hold -17.9 ps at FF (TNS -222.1 ps) on the
extracted wires, with 24,084 top cells (27.3% LVT, 68.7% RVT, 4.0% SLVT).
The layout picture is runs/rx_codec_routed.png.

2 Sign-off Run
==============

``signoff run signoff/rx_codec.toml`` ran every check on these views (31
minutes on 12 cores) and gave SIGNOFF FAIL, with 19 checks passed. The
scripts were those of commit bf0897a. The bench file held edits that were
not committed, so the function checks of this run (bench 48 s, coverage,
mutants 25 of 30) do not count for the committed bench, whose last mutant
figure is 26 of 30 (rx_codec_mutants.rst). The failures are listed below.

===========  =================================================================
Check        Result
===========  =================================================================
slack        setup -62.2 ps at SS in func (7 endpoints, TNS -263.8 ps), worst
             deskew slice 0 aligned to the read pointer of slice 7; output
             scan_out[4] from lane 1 -49.6 ps; hold -17.9 ps at FF (61
             endpoints in func, 60 in shift, TNS -222.1 ps) and -9.6 ps at TT
electrical   slew 0.666 ns at SS on _36990_/A and _36991_/B (limit 0.32 ns),
             20 pins over at SS and 3 at TT
routing      the router's 11 violations, and 9 shorts, among them four VSS
             shapes on M2 against a bank SRAM's obstruction at y = 112.316
             um and VSS against a top net on M7 at (140.56, 169.16) um; the
             other four are not printed
ir           4.23% on VDD and 4.11% on VSS (limit 2.0% at the top), at the
             deskew SRAMs near (198, 62) um
drc, lvs     lane 0 off its site in the GDS (a relative LEF path in the
             stream script); fixed in commit 1adb775, see section 3
gatesim      every run fails from random starts 1 and 3 on both netlists:
             the decoder's latency assertion in the lanes' RTL model fires at
             2 ns, before the reset synchronizers have acted
structure    4 constant AXI responses and 19 unread address and data bits,
             not listed; listed in commit f647572
crossings    20 reset crossings without an entry; listed in commit f647572
record       runs/signoff.csv has no top row yet
===========  =================================================================

With the entries of commit f647572, ``--only structure,crossings`` passed
both (7 of 7 and 4 of 4 items).

3 GDS of the Flipped Lane
=========================

Lane 0 is placed mirrored (MX). The stream script named the lane's LEF by a
relative path, which the DEF reader counts from the DEF's folder, so it made
a dummy macro without size ("Macro not found in LEF file: rx_lane - creating
dummy macro") and flipped the lane about its origin, 50.22 um below its
site. The script now makes every LEF path absolute and stops on a missing
one. The lane's own GDS streamed again is the same file; the top's puts lane
0 at 4.080, 3.276 to 113.700, 53.496 um. On that GDS, ``signoff run signoff/rx_codec.toml --only drc,lvs``
gave drc PASS (3 of 3 items, the kit's deck finds nothing, 19 minutes) and
lvs 6 of 7 items, failing only on the two shorts that the routing check
names (VDD to out_data[65], [67] and [69]; VSS to two top nets).

4 Repair on the Routed Wires
============================

After the global route the flow read setup -67.0 ps at SS and hold -17.0 ps
at FF (run 15). The worst setup endpoints are chain inputs reached through
the lane's scan ports (scan_in[10] to lane 3, 280 um of wire from its port
buffer), scan_out[4] from lane 1, and the deskew read pointers of slice 7;
the hold misses are mostly chain links (SI pins) and a few short functional
paths in the gearbox and deskew. The flow leaves scan_en free in functional
mode; sign-off holds it at 0 and counts its input budgets from another
reference register, and its functional setup misses (section 2) do not
include the chain inputs.

The stage ``make top-eco`` (flow/eco.tcl) repairs these on the routed
database in rounds. It was tried on a copy of the routed lane, with a hold
margin of 8 ps forced in place of the lane's (which had no misses), through
one round:

==================================  ========================================
Step                                Result
==================================  ========================================
extraction, FF hold                 +4.2 ps (equal to sign-off's)
repair                              4 hold buffers, 12 nets changed
detailed route, violations a pass   404, 381, 380, 3, 0
detailed route, time                68 minutes on 4 threads
extraction, FF hold after           +5.0 ps, setup at SS unchanged (+14.7 ps)
==================================  ========================================

Two probes explain the cost. The detailed router of a new session goes over
the whole die again: on the unchanged routed lane, with no repair, its first
pass already counted 152 violations halfway through. An earlier form of the
stage extracted in the same session as the router; extraction drops the
router's patches, and the router then counted over 200,000 violations in its
first pass, so the stage now extracts a copy of the database in a session of
its own (flow/extract.tcl). A round therefore costs about as much as the first
detailed route, which at the top took 3 h 34 min on 8 threads. The stage
has not been run on the top, and the top's final views are written from the
router's database without it.

5 Open Points
=============

The misses stand in signoff/pending. The next changes that these runs call for
are listed below; none of them has been tried.

- Hold and setup repair at global route, with the touched nets routed once
  after the repair. The stage repaired hold with the global router running
  incrementally, which routed each hold buffer again on its own and had not
  ended after 50 minutes, so hold was left to the routed database.
- The out_ pins kept clear of the M7 VDD straps near the north edge, and the
  top's M2 VSS shapes cut back at the bank SRAMs' edges.
- The IR drop at the deskew SRAMs, twice the top's share, read against the
  grid over the pocket.
- A guard that arms the decoder's assertions at the first reset, which
  changes the synthesized lane netlist and so waits for the next rebuild.
- The flat timing script's gated scan clock, which loses the top's tree
  latency in shift mode.
