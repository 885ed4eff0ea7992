.. ===========================================================================
.. rx_codec_run30.rst  Top runs 30 to 33, the macros' side edges
.. ===========================================================================

=======================================================================
Run Record: Top Runs 30 to 33, Cells and Vias at the Macros' Side Edges
=======================================================================

Run 29 ended with 15 router markers, two slew pins over the limit and 104.0
ps of core_clk skew across the hierarchy, and its trimmed lane obstruction
caused the LVS shorts and DRC markers that commit 2e24ca5 undid. Runs 30 to
32 rebuild the top on the lane's full-outline abstract. All figures at SS
are nominal unless called derated.

1 Cells at the Macros' Side Edges (Run 30)
==========================================

Every run since run 24 had left M4 spacings of 0.071 um against 0.072 um,
and from run 29 one M2 spacing, at the west edges of the bank SRAMs. A trace
of run 29's routed wires at the four markers showed the same cause at each
one: the pin of a standard cell placed against the end cap beside the SRAM
(place6004, a BUFx2 at x = 115.83 to 116.10 um beside the SRAM's edge at
116.208 um; _24702_, place6474 and _22330_ at x = 159.08 to 159.52 um beside
the edge at 159.624 um), whose via stack from M1 to M5 puts an M4 or M2
enclosure within the 0.072 um wide-metal spacing of the SRAM's obstruction,
which covers M1 to M4 up to its edges. The router cannot mend it by moving
the wire, since the pin itself is 0.135 um from the edge.

Commit 8f31580 puts a second tap cell beside each end cap that faces a
lane's or an SRAM's west or east edge (flow/top_floorplan.tcl), so that no
logic cell stands within 0.216 um of those edges: 6,046 cells of 0.108 um.
Two other forms were tried on run 29's database first and dropped: a
placement blockage of 0.27 um beside each edge covered 6,103 of the end caps
and failed the placement check on them (DPL-0004), and blockages placed
beyond the end caps passed that check but also kept the fill out of the
strips, which would leave gaps in the rows. The same commit aims the
cfg_clk branch 10 ps after the core_clk target (flow/top_clock_tree.tcl,
section 3 of this record) and lets a slew driver at its largest size take
the faster threshold flavour of the same size (flow/eco.tcl), since run 29's
two slew pins were behind OA21x2_ASAP7_75t_R drivers with no larger size.

Run 30 (``make lane-abstract THREADS=8``, then ``make top-views THREADS=13``
from the floorplan of commit 8f31580) reached the global route with zero
overflow, setup +14.0 ps at SS and hold -3.7 ps at FF. Its first detailed
route ended after 16 iterations with 17 violations (run 29: 11 on the
trimmed abstract; run 26 on the full outline: 24), and none at an SRAM:

- 15 where top wires meet the lanes' side edges: 12 M2 to M6 shorts of up
  to 0.24 um into lanes 0, 1, 4 and 5 (a via stack from M2 to M6 of net6294
  0.15 um inside lane 1's east edge at y = 70.27 um; M6 wire ends at lane
  1's east edge and at the west edges of lanes 4 and 5), an M6 spacing and
  end-of-line spacing at lane 2's east edge, and an M4 spacing at a lane 4
  pin;
- an M6 spacing between net6290 and a VDD strap at (98.2, 111.2) um, just
  north of lane 1, which recurs from run 29;
- an M2 spacing of scan_out[4] to the die's notch obstruction at (205.19,
  63.13) um, which recurs from run 26.

The run was stopped in its repair stage to try the via keep-outs below.

2 Vias at the Lanes' Side Edges (Run 31)
========================================

The nets of the lane-edge violations are long top nets: the PHY buses of
lanes 4 to 7 from their input buffers at the die's west edge (net789 from
input790 at x = 0.9 um to lane 4's phy_data[1]), the lane outputs and
their repeaters, and the deskew SRAMs' write data. They run on M7 over the
lanes and drop to M6 and below at the lanes' edges, in the 2.5 um gap
between lanes 0 and 1 and the bank SRAMs (x = 113.70 to 116.21 um) and in
the 5.0 um channel between the lane columns.

Commit 9972ae7 obstructed the cut layers V1 to V6 from 0.13 um outside to
0.30 um inside each lane's west and east edge while the router ran (2,686
obstructions, with the grid's supply vias left clear), and removed them
afterwards. Run 31 (the same floorplan to global route, setup -2.2 ps at
SS) ended its first detailed route with 100 violations: 50 cuts inside the
keep-outs or at cut spacing to them, and the same full via stacks from M2
to M6 up to 0.24 um inside lanes 0, 1 and 2 (net5374, net5634, net6306 and
net789) as in run 30. The router therefore puts those vias into the lanes'
margins where its guides give it no room in the channel, obstructed or not;
the keep-outs only added markers. The run was stopped, and commit cf2871b
takes the keep-outs out again.

The lane's shapes stand 1.08 um inside its side edges (section 1 of the
record of run 29), so with the full-outline obstruction these intrusions
reach no real shape: they are router markers, with no DRC or LVS fault
behind them, but sign-off's routing check counts them.

3 Run 32
========

Run 32 is ``make top-views THREADS=13`` of commit cf2871b (the same flow as
run 30) from the floorplan.

Its global route reached zero overflow with setup +2.9 ps at SS and hold
-9.1 ps at FF. The first detailed route ended with 24 violations, 22 of them
at the east edges of lanes 0, 1 and 2 and at lane 4's west edge, none at an
SRAM. The repair stage took one feed out of the branches of lanes 0 and 1
(241.5 and 243.4 ps against a median of 223.2 ps), sized 9 slew drivers,
repaired setup and hold and routed the whole die again: 22 violations, setup
+4.8 ps at SS and hold +6.5 ps at FF. The route repair stage sized the
drivers over 310 ps (OA21x2 drivers at their largest size now take the LVT
or SLVT flavour), routed again the nets of changed cells and of the router's
violations, and its own router ended with 16 violations (run 29: 123 with
the clock nets held to their non-default spacing); setup +5.3 ps at SS, hold
+6.6 ps at FF.

``signoff run signoff/rx_codec.toml -j 8`` on run 32 (about 17 minutes):
SIGNOFF FAIL with 25 checks passed. drc, lvs and electrical failed only
because their pending rows from run 29 had nothing left to hold: the DRC
deck found 0 markers, LVS traced no short or open, and no pin is over a
slew or capacitance limit. Those rows are removed, so that the run's
verdict on them stands as passed. Open:

- Routing: 16 router markers, none on a supply net and none at an SRAM:
  13 M6 wire ends of 0.05 to 0.24 um into the east margins of lanes 0, 1
  and 2 (x = 113.46 to 113.70 um), where vias from M7 wires that run over
  those margins land (the wire ends lie at steps of 0.064 um, the M7 pitch;
  the wires were not traced one by one), one into lane 4's west margin at (118.73, 125.71) um, an M4
  spacing of out_data[188] at lane 6's west pins and an M2 spacing of
  _03573_ to the die's notch obstruction at (205.19, 65.69) um. The M6
  spacing to a VDD strap north of lane 1 of runs 29 and 30 is gone.
- Record: runs/signoff.csv holds no top row until the top passes.
- Passed: setup +4.4 ps at SS and hold +6.6 ps at FF in both modes; the
  static drop (1.79% at the top); power 200.2 mW; equivalence; the
  gate-level runs; the bench (193.64 Gb/s); the mutants (26 of 30, 86.7%,
  control 18 of 20). The sign-off cell area is 3,499.9 um^2 and the signal
  wire 322,892 um. ``signoff run --only electrical,routing,record,lvs`` with
  the rows removed read electrical and LVS as passed and routing and record
  as open.

``make -k measure-flat-timing measure-clock-insertion measure-gray
measure-slvt measure-utilization MEASURE_DIR=build/measure
MEASURE_THREADS=3`` on run 32, and ``make measure-ir`` after sign-off:

- Clock insertion and skew, flat with derates: core_clk and cfg_clk 498.4
  ps and 95.3 ps at SS against 600 and 100 ps (run 29: 502.5 and 104.0 ps),
  between the gearbox register u_gearbox.g_slice[0].u_slice.buffer[35]_reg
  (late) and the cfg_clk register u_axi_regs.write_data[12]_reg (early);
  309.6 and 73.7 ps at FF. The cfg_clk registers' mean is 437.6 ps against
  the top core_clk registers' 438.6 ps (run 29: 432.6 against 438.9 ps), so
  the aim of 10 ps after the core_clk target left cfg_clk 1.0 ps early
  after routing instead of 6.3 ps. rclk at most 431.3 ps with 17.7 ps of
  skew within a lane.
- Flat timing: func SS setup -75.6 ps on the chain input scan_in[5] into
  lane 1's codeword_data[0]_reg/SI and -56.0 ps on scan_in[10] into lane 3
  (run 29: -32.6 ps on one chain input); shift FF hold -4.5 ps on 31
  endpoints, the PHY inputs phy3_data into lane 3's capture registers in
  shift mode (run 29: met); func FF hold +21.4 ps and shift SS pass. Sign-off
  passes all of these on the lane's Liberty view.
- Gray buses: all 16 pass at SS and FF, with run 29's figures.
- SLVT: the top's own cells 5.6%, the whole 3.3%.
- Utilization: top 52.5% against 52% (run 29: 51.5%; the 6,046 added taps
  are 176 um^2), lane 55.4% against 58%; channels 4.09 to 8.10 um.
- IR with the lane added: VDD 0.32% + 1.79% = 2.11%, VSS 0.33% + 1.61% =
  1.94%, against 2.5%.

4 Trial: M7 Kept off the Lanes' Side Margins (Run 33)
=====================================================

Run 32's lane-edge markers are M6 wire ends at steps of the M7 pitch inside
the lanes' margins, which points to vias from M7 wires over the margins
(the lane's abstract leaves M7 open over the lane). A trial script outside
the repository read run 32's global route database, placed the fill as the
routing stage does, obstructed M7 (and M7 only) from each lane's west and
east edge to 0.30 um inside it over the lane's height (16 obstructions; the
grid has no M7 shape there), and ran the routing stage's detailed route (16
iterations, 12 threads, 26 minutes). It ended with 1 violation, the M2
spacing of _03573_ to the notch obstruction at (205.19, 59.28) um, where
run 32's first detailed route had 24 (the trial's counts: 12,169 after the
initial pass, 40 after the 4th, 8 after the 8th, 6 after the 11th). No
marker was left at a lane's edge.

Commit 30eb572 puts the same obstruction into every detailed route of the
top (flow/rx_codec.tcl, around the router, removed when it ends). The full
flow, with the repair and route repair stages, has not yet run with it, so
sign-off has not judged it.

5 Open
======

- The lanes' edge markers: the top is to be built again with commit
  30eb572 and signed off; the trial of section 4 cleared them in the first
  detailed route only. Obstructing the cut layers there (run 31) did not
  help. The markers touch no real shape, since the lane's own shapes stand
  1.08 um inside its edges, but sign-off counts them.
- The M2 spacing at the notch obstruction (scan_out[4] or a neighbouring
  net, at x = 205.19 um) recurs from run 26.
- Flat timing of the chain inputs: the port-to-lane nets cross the die over
  the lanes on M7, where no repeater can stand, and the lane's own hold
  buffers on its scan_in paths (about 180 ps into lane 3 in run 29) are
  counted by flat timing with its derates; a lane change to those buffers
  needs a lane rebuild before the top's.
- Shift FF hold on lane 3's PHY inputs (-4.5 ps, flat only).
- The floorplan-to-route result varies from run to run at 13 threads
  (setup at the global route +14.0, -2.2 and +2.9 ps in runs 30 to 32 from
  the same inputs), so a count of router violations moves by several
  between runs.
