.. ===========================================================================
.. rx_codec_run55.rst  Run 55, discard at a lane's enable gap
.. ===========================================================================

============================================================
Run Record: Run 55, Discard at a Lane's Enable Gap, Top Grid
============================================================

Run 55 builds both levels from a new machine on the RTL of commit d6b8db7,
which discards at a fall of a lane's enable every codeword that has not
begun to leave the decoder, so that no marker is taken with a gap behind
it. The top also carries three flow changes: a via from each shortened M7
piece of the row channels to the M8 strap beside it, a port-skew window on
the repair stage's useful skew, and a global route that leaves a few
overflowing gcells to the detailed router. All runs are ``make`` from
committed scripts, THREADS=8 for the lane and THREADS=12 for the top.

1 The Enable Gap
================

A low of ``ctl_enable`` shorter than a codeword, just after the codeword
that holds a marker had started into the decoder, left that codeword to
be delivered after the rise and the next one, started while the enable was
low, discarded. The marker check then took the marker as the phase and
looked for the next one 11 words late, and at the top a lane enabled alone
joined at it with a codeword missing behind it. The elastic buffer had
decided per codeword at its start, so a gap followed any codeword that was
in the decoder at the fall.

Now the lane's output stage counts the codewords queued in the decoder and
discards, at a fall of the enable, every one that has not begun to leave;
the one leaving is delivered whole. The marker check and the deskew slice
start again with the first codeword that begins to leave after the rise,
so the tail of the codeword that was leaving is not taken either.

The table below gives the benches' new runs on the RTL before the mend and
on commit d6b8db7 (``signoff run --only lock,design,bench`` and the
benches' own runs in Verilator).

==============================================  =========================  ========
Run                                             Before the mend            After
==============================================  =========================  ========
rx_lane ``+test=enable,marker_gap +seed=8``     lock lost in trial 0       passes
rx_codec ``+test=marker_gap +seed=11``          block 33 lane 3 row 6:     passes
                                                e6f1896f for 16f1896f,
                                                out_error 0
rx_codec ``+test=enable_gap +seed=12``          not run before the mend    passes
==============================================  =========================  ========

The first mutation check of the top on the new RTL caught 25 of 30
mutants, under the bar of 85%: the new survivor held the decoder's
codeword-start input at 1 in lane 4, so that the queued count drifted by
one a codeword. The lane bench now checks exactly which codewords are
delivered around every enable gap, and the top's enable_gap run disables
every lane across the start of the codeword before a marker's, so that a
drifting count in any lane discards the marker's codeword and that lane
joins late. ``signoff run signoff/rx_codec.toml --only
lock,design,bench,mutants,coverage -j 3`` then passed (survivors 9, 12, 15
and 20, as listed in runs/rx_codec_mutants.rst under their old numbers).

2 The Lane
==========

``make lane-views THREADS=8`` at commit d6b8db7 (about 75 minutes, with
bench and mutation runs beside it), then ``signoff run
signoff/rx_lane.toml -j 3 --record``: SIGNOFF PASS, 27 checks passed, with
the figures in runs/signoff.csv.

The table below gives the lane's figures against run 53's (SS setup and FF
hold in ps).

=================================  ============  ============
Figure                             Run 53        Run 55
=================================  ============  ============
global route stage, flow report    -             +16.0 / +9.5
sign-off, setup SS / hold FF       +12.9 / +5.4  +36.1 / +7.2
router and DRC markers             0             0
synthesized cells                  15,829        15,802
cells with taps (um^2)             2,856.0       2,879.0
utilization (scripts/utilization)  57.91%        58.38%
=================================  ============  ============

The mutation check caught 28 of 30 (2 equivalent; survivors 8 and 10, and
111 of the control draw). The utilization misses the window of one row's
step about 58% (57.67% to 58.33%) by 2.3 um^2 of cells, so it stands in
signoff/pending.

3 The Top's Grid in the Row Channels
====================================

Run 54's drop analysis put the worst VDD drop (4.13%) in the row channel
between lanes 0 and 1, against 2.29% on VSS. A probe of the grid there
found the cause: the grid stage stops each M7 piece of the row channels
0.6 um short of the lane edges and removes the vias that the cut crosses.
The VDD strap of M8 in that channel runs from 57.87 to 59.87 um, 0.16 um
into lane 1, so the VDD piece lost its only via to M8, while the VSS strap
(54.87 to 56.87 um) lies inside the channel and kept its via. The channel's
cells drew VDD along its M6 strap from the column channel, up to 100 um
away.

The grid stage now puts a shorter via array (16 rows of cuts in place of
26) inside the piece where the M8 strap runs on past its end. The probe
counted the short M7 pieces of the row channels without a via to M8 on
the grid stage's database.

=========  ==================  ==================
Net        Before (ae17ef8)    After (6c2f328)
=========  ==================  ==================
VDD        11 of 42            6 of 42 (the south gap's)
VSS        9 of 40             4 of 40
=========  ==================  ==================

The drop itself has not been measured on this grid: sign-off's ir check
needs the final views.

4 The Top
=========

The first start (commit 6c2f328) also moved ``out_ready`` to the west end
of the north pins, over the channel between lanes 3 and 6, with its buffer
in that channel's top row, 4 um below the pin (run 54's buffer stood 54 um
below it, across lane 6, and the constraints' BUFx2 drive took 97 ps over
that wire). Its global route ended its 30 extra iterations with 4
overflowing gcells, and the stage stopped with GRT-0116:

::

    Total          2867068        688973           24.03%             2 /  0 /  4
    [ERROR GRT-0116] Global routing finished with congestion.

With the overflow left to the detailed router (commit ec4df21), the stage
read -661.4 ps of setup at SS after the route and -539.2 ps after its
repair, and -98.6 ps of hold at FF. The worst paths ran through detours: a
72 um net of deskew slice 2 (place6973 to _22110_) took 500 um of guides
round the west column and along the south edge, 960 ps. A map of the
guides showed the column channel between lanes 2 and 4 full over its whole
height, with 1,553 cells placed in it (224 out_stage flops). The start was
stopped, and ``out_ready`` went back to run 54's place (commit 83cd8f4).

The second start (commit 83cd8f4, from the floorplan) placed 1,280 cells
in the same channel, so the move of ``out_ready`` accounts for part of its
fill at most; its route needed 24 extra iterations and ended with no
overflow. The table below gives the stages' flow reports (SS setup and FF
hold in ps).

==================================  =======  =====  =========================
Stage                               Setup    Hold   Note
==================================  =======  =====  =========================
clock tree, after its repair        +30.8    +11.4  core_clk 217.0 to 482.4 ps
global route, before repair         -101.2   +8.3   out_data[204]_reg
global route, after sizing          +28.3    +1.6   run 54: -20.7 / +4.3
detailed route, extracted           +1.1     -3.0   run 54: -41.8 / -2.0
==================================  =======  =====  =========================

The detailed route took about 73 minutes (14 optimization passes) and
ended with no violation. On the extracted wires, at the start of the repair
stage, the one hold miss is the chain input u_lane7/scan_in[0] (-3.0 ps at
FF), 222 pins miss the slew or capacitance limit, and core_clk's registers
arrive from 232.8 to 506.4 ps at SS (mean 469.1).

5 Repair Stages and Sign-off
============================

The repair stage and the route repair stage then ran on, as ``make
top-views THREADS=12`` from the routed database (about 1 h 50 min and 1 h
50 min; each routes the whole die again). The table below gives their flow
reports (SS setup and FF hold in ps) and the router's count at the end of
each stage's detailed route.

==============================  =======  =====  ===========  ==========
Stage                           Setup    Hold   Limit pins   Router
==============================  =======  =====  ===========  ==========
repair stage, before its round  +1.1     -3.0   222          0
repair stage, after its round   +30.5    +13.3  27           2
route repair stage              +10.7    +13.7  11           44
==============================  =======  =====  ===========  ==========

The repair stage's route left two markers, each a wire against a lane's
edge (lanes 1 and 4). The route repair stage sized up 55 drivers, took the
wires of 177 nets with new or moved pins and of the two nets of those
markers, routed the whole die again from the guides, and ended its 16
passes with 44 markers: 26 on M6 by deskew slice 0's SRAM and lane 1's
east edge (114 to 117 um, 57 to 65 um), where the M6 supply straps run, and
18 on M2 to M4 along lane 4's west edge at the mouth of the column channel
between lanes 2 and 4 (119 um, 112 to 157 um). Its clock branches stayed
within 18.1 ps of the top's mean register arrival.

The final views were written from that database, and ``signoff run
signoff/rx_codec.toml -j 10 --out build/signoff/rx_codec_r55`` (without
--record) gave SIGNOFF FAIL with 24 checks passed, in about 25 minutes:

::

    SIGNOFF FAIL rx_codec (not signed off): 24 passed; failed: routing, ir, drc, lvs, electrical, record

=================  ======================================================
Check              Result
=================  ======================================================
slack              passed: setup +10.7 ps at SS, hold +12.8 ps at FF
                   (estimates, on the lane's Liberty view; run 54:
                   -31.4 / +7.4)
clocks             passed: core_clk port skew 35.7 ps at SS against
                   44.4 (out_data[42]_reg; run 54: 73.9 ps)
mutants, bench     passed
electrical         11 pins over the 0.32 ns slew limit at every corner,
                   worst place5744/A at 0.396 ns at SS (run 54: 11)
routing, drc, lvs  the route repair stage's 44 markers: 13 shorts in the
                   router's check, 9 in LVS, M4.AUX.3, M6.AUX.3, M6.S.1
                   and M6.S.2 in the deck, all at the two places above
ir                 VDD 1.46% (run 54: 4.13%), VSS 2.12% against 2.0%,
                   worst at 172.2, 113.9 um
record             the die of 75,611 um^2 and the wire length differ from
                   the recorded figures of run 45's old die
=================  ======================================================

The 11 slew misses lie on six nets of one to three loads, each 60 to 150
um long, whose drivers are already the largest of their kind (BUFx24,
BUFx8, INVx13, AO21x2): the wire's resistance sets the slew, so sizing
cannot mend them, and the route repair stage's split (four loads or more)
does not take them. A repeater at the middle of each wire is the fix that
fits. The VSS drop of 2.12% lies in a band 3 um high and 20 um long (154
to 174 um, 112.9 to 115.6 um), a row channel where a shortened M7 VSS
piece has no via to M8 (4 of 40 pieces have none, section 3). The VDD
drop met its limit with the grid stage's new vias.

A trial stage, whose script is not in the repository, then took the wires
of the 31 signal nets that the 44 markers name and ran the detailed router
on the route repair stage's database with every other wire in place. The
router laid the whole die again from the guides (track assignment of every
wire; 841 violations after its first pass, 190 after its second) and
stopped in its third pass with DRT-1231 on an untouched pin:

::

    [ERROR DRT-1231] Pin u_deinterleaver.g_bank\[0\].g_part\[0\].u_memory.wd_in\[34\]_reg/D does not have access point

The trial was stopped there, after 75 minutes, as the repair stage's own
notes on run 26 foresaw for a route over old wires. The final views and
sign-off above are those of the route repair stage's database.

6 Open
======

- The top is not signed off on the new die. Sign-off on run 55 fails on
  the route repair stage's 44 router markers, on 11 slew misses and on
  the VSS drop (section 5). The three VSS pieces of M7 without a via to
  M8 in the row channel below lane 4 (140.1, 161.7 and 183.3 um, 114.18
  to 115.27 um) overlap the VSS strap of M8 (114.87 to 116.87 um) by 0.4
  um only, which the grid stage's shorter via array does not fit; they
  lie in the band of the worst drop. The grid stage now gives any such
  overlap that holds two rows of cuts its via array (a 0.5 um floor had
  left these three out): on the grid stage's database, 24 of the 63
  removed vias to M8 come back shorter (run 55: 10), VSS pieces without
  a via to M8 fall from 4 to 1 and VDD's stay at 6 (the south gap's five
  and one by lane 1). The drop on that grid has not been measured, and
  the top has not been laid out on it past the grid stage.
- The slew misses want a repeater at the middle of each of the six long
  nets, which has not been run. The markers want a whole-die route that
  ends clean: a route of only the nets that they name, with the other
  wires kept, routed the whole die again and stopped on DRT-1231 (above).
- ``make measure-flat-timing`` on run 55's final views: func met at both
  corners (setup +10.7 ps at SS, hold +7.2 ps at FF), shift setup met,
  shift hold -2.3 ps at FF on the chain input scan_in[8] into lane 2
  (signoff/pending). The lanes' outputs into the top's registers read
  +26.1 ps of hold at FF at worst in shift (lane 0). The shift report's
  lane list stopped on its first run, since get_full_name took the list
  of lanes at once; the script now names each lane in turn.
- ``out_ready``'s input wire (97 ps behind the constraints' BUFx2 drive
  in run 54) is back in place; the first start's move over a column
  channel coincided with a global route that overflowed, and the cause of
  that overflow is not settled, since the second start placed 1,280 cells
  in the same channel and routed clean.
- The lane's utilization is 2.3 um^2 over its window (signoff/pending).
- Weaknesses of the benches: at the top the AXI manager cannot write
  ``LANE_ENABLE`` twice within about 16 core cycles, so enable gaps
  shorter than that are tested at the lane only, and only too many
  discarded codewords are visible there (too few are seen at the lane).
  The top's enable_gap run rests on two timings measured in simulation
  (a write reaches the lanes' enable 5 cycles after it is accepted, a
  codeword starts about 5 cycles after the capture of its word 9). The
  PHY-reset test's narrow window (47 to 50 words, run 53) stays.
