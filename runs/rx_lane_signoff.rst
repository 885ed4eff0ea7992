.. ===========================================================================
.. rx_lane_signoff.rst  Lane with scan chains, routed and signed off
.. ===========================================================================

====================================================
Run Record: Lane with Scan Chains, Routed, Sign-off
====================================================

The lane was built from synthesis to GDS and its views with ``make
lane-views THREADS=8`` and judged with the full ``signoff run
signoff/rx_lane.toml``. Scan replacement follows the floorplan and the three
chains are stitched after global placement (744 flops on rclk, 1,200 and
1,201 on core_clk, no lockup latch). The GDS is streamed by KLayout from the
DEF and the kit's cell layouts. Three builds were made. Their sign-off runs
and what each changed are described below.

1 First Build and Sign-off Run
==============================

The first build (commit 428a375) routed with no router violation, and the
flow read setup +16.5 ps at SS and hold +5.7 ps at FF after extraction. The
sign-off run passed 22 checks and failed five, as follows.

=========  ==========================================================================
Check      Failure
=========  ==========================================================================
slack      hold in shift mode, -50.0 ps at SS, -38.4 ps at FF, 7 to 19 endpoints,
           ``u_write_pointer_sync.d[0]_reg/QN`` to ``meta[0]_reg/D``
ir         0.593% on VDD and 0.746% on VSS against 0.5%, at clock tree leaf buffers
rtl        35 registers of the Chien search (``u_chien.term[1][*]``) differ from the
           RTL by name
sdc        scan_in and scan_out have delays in the SDC and no budget in the configuration
record     no row in runs/signoff.csv yet
=========  ==========================================================================

In shift mode every register runs on scan_clk, so the write pointer's path
from the rclk tree (about 130 ps of insertion) to the core_clk tree (about
235 ps) gets a hold check that functional mode waives as asynchronous. The
flow had repaired hold only in functional mode.

2 Fixes
=======

The following changes went into the second build (commit 2ba128a).

- Hold is repaired in shift mode after the functional repair
  (``flow/shift_hold_repair.tcl``). A first attempt used the flow's generated
  clock on the clock gates' outputs, whose latency started at the gate, and
  it inserted 3,323 hold buffers on false violations; that build was stopped.
  The shift constraints now leave scan_mode and scan_en free and
  false-pathed in the flow, so scan_clk passes the clock gates with its whole
  latency. A margin of 20 ps still padded 2,335 paths that the functional
  repair had left between 10 and 20 ps, so the shift margin equals the
  functional one (10 ps), and 164 buffers were inserted.
- The M5 straps of the lane grid go from a 10.8 um to a 5.4 um pitch.
- The Chien search holds lambda_0 in one register, which synthesis had
  merged from eight copies.
- The configuration gives the scan ports the budget of a core port.

The rtl check still failed after these on the same 35 registers, which
shows that the names come from how synthesis numbers the bits of the
unpacked term array and not from the merge. The configuration lists the terms
under ``[[retimed]]``, so that they rest on the random runs, and the final
netlist stays proved against the synthesized one by equiv. Writing the terms
as packed vectors would let the proof cover them; it is left for the next
RTL change of the lane.

3 Second Build
==============

The figures of the two builds are given below. Setup and hold are
sign-off's, worst over both modes and the SS, TT and FF corners.

=====================================  ==============  ==============
Figure                                 Build 1         Build 2
=====================================  ==============  ==============
setup WNS                              +16.5 ps        +14.7 ps
hold WNS                               -50.0 ps        +4.2 ps
static IR drop, VDD / VSS              0.59 / 0.75%    within 0.5%
cell area                              2,827.1 um^2    2,840.8 um^2
utilization (flow)                     55%             55%
router violations                      0               0
core_clk insertion, mean at SS         233.5 ps        236.5 ps
core_clk spread at SS                  21.8 ps         27.3 ps
rclk insertion, mean at SS             130.7 ps        131.3 ps
rclk spread at SS                      5.0 ps          5.2 ps
=====================================  ==============  ==============

The second build's sign-off run passed every check but rtl and record,
and rtl passed with the ``[[retimed]]`` entry. Hold at FF is +4.2 ps in the
lane alone, so flat timing at the top may read it negative.

4 Third Build, Decoder RTL of ba252d6
=====================================

The lane was built again on a new machine with ``make lane-views THREADS=8``
(1 h 35 min, of which the detailed route took 81 minutes and ended clean
after 7 passes) from the decoder RTL of commit ba252d6. That change names the
constant powers of alpha as localparams and arms the decoder's and the Chien
search's assertions at the first reset; it synthesizes to 15,726 cells, 17
fewer than before. The full ``signoff run signoff/rx_lane.toml -j 4`` gave
SIGNOFF PASS with 28 checks passed (run 17), and runs/signoff.csv now holds
its figures.

=====================================  ==============  ==============
Figure                                 Build 2         Build 3
=====================================  ==============  ==============
setup WNS                              +14.7 ps        +23.2 ps
hold WNS                               +4.2 ps         +5.3 ps
static IR drop, VSS                    within 0.5%     0.33%
cell area                              2,840.8 um^2    2,837.8 um^2
wire length                            78,593 um       78,448 um
mutants, all and control               not recorded    28 of 30, 19 of 20
=====================================  ==============  ==============

The worst setup path runs from u_decoder.mask[51] to the Chien search's root
count, and the worst hold path (+5.3 ps at FF) is a chain link in the decoder's
codeword buffer. The rtl check passed with 6 of 9,508 compare points resting on
random cycles (the Chien search's result and root counts).
