.. ===========================================================================
.. design_review.rst  Review findings and the tests that cover them
.. ===========================================================================

=============================================
Frymburk-RTM Receive Codec: Design Review
=============================================

1 Method
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again after a second reading of the plan. Each
finding below comes with a failing case that was worked through step by step.
The plan was changed for every finding. A row is closed only when the test or
run named in its Covered by column exists and passes. The notes after each table
say what is still missing from the open rows. The runs named are those of
the lane bench (``rx_lane_tb``), the top bench (``rx_codec_tb``), the reference
model's self tests (``tests/test_model.py``) and the flow.

2 Findings of the First Review
==============================

The findings of the first review are listed below.

=====  ========  ==========================================  ==========================================  ======================================  ======
Id     Severity  Failing case                                Fix                                         Covered by                              Status
=====  ========  ==========================================  ==========================================  ======================================  ======
R1     high      Gap-free input at the slowest rclk puts     The elastic buffer starts a codeword only   rx_lane_tb latency run at both rclk     closed
                 the 16th word 22 to 23 cycles after the     when enough of it is present for 16         limits and swept phases; latency
                 first, and the latency budget ends at 30    consecutive reads; the budget ends at 23    assertion in bch_decoder
                 or 31 against 30
R2     high      A five-bit error is known about 12 cycles   dec_last marks the last payload word and    rx_codec_tb errors run with a failed    closed
                 after the first payload word has left, and  dec_fail comes with it; a bank is handed    codeword straddling a block boundary
                 a codeword straddling a block boundary      over only after every straddling outcome;
                 leaves its first block unmarked             out_error marks every row of the block
R3     high      26,000 cells a lane need about 6,100 um^2,  Lanes in an inverted L, the top's pocket    floorplan check in CI; outline          open
                 and no 3:2 outline reaches 58% and 52%      west of the notch, outline derived from     derivation in the plan
                                                             the first synthesis
R4     high      With one bank above the notch, about 870    Both banks, the gearbox and the output      crossing-net count per channel in the   open
                 top nets pass two channels                  register stay in the pocket                 plan; global-route overflow at the top
R5     high      A lane reset in mid-traffic empties its     The common read pops only aligned lanes;    rx_codec_tb resets run, each lane's     open
                 slice and stalls all lanes until it         others give zero rows with out_error and    reset alone in mid-traffic
                 relocks                                     rejoin at their own marker
R6     high      cfg_rst_n or a lane-enable write changes    Data-path settings live in core_clk         rx_codec_tb resets and lane-enable      closed
                 the data path mid-block                     registers reset only by core_rst_n; enable  runs, AXI access after each reset
                                                             changes wait for a block boundary
R7     medium    Top and lane trees of 300 and 250 ps give   One target arrival for every core_clk       insertion and skew script on routed     open
                 250 ps of skew; cfg_clk has no target       sink, the same for cfg_clk, skew split      levels at SS and FF
                                                             25/25/15/35 ps
R8     medium    About one four-bit pattern in six is        A degree-3 locator with even overall        rx_lane_tb errors run with random       closed
                 miscorrected                                parity fails                                four-bit errors; model self test
R9     medium    A threshold change 8 to 7 is seen as 0 for  Threshold handshake into rclk, toggle       rx_lane_tb sync run with a threshold    closed
                 one rclk cycle; a one-cycle event misses    synchronizers for lock state and events,    change; rx_codec_tb single events
                 cfg_clk                                     sticky status in core_clk                   raising cfg_irq; crossings check
R10    medium    1.5% of IR drop at the top is too little    0.5% in a lane and 2.0% at the top, SRAM    signoff ir at both levels and the       open
                 for 48 mW of SRAMs                          banks spread under the mesh                 sum of the two drops
R11    low       At a BER of 1e-3, 40% of codewords have     Only failed codewords count toward loss of  rx_lane_tb sync run at a high           closed
                 non-zero syndromes and lock drops           lock                                        correctable error rate
R12    low       2,900 flops a lane break the 2,000-flop     Three chains a lane, two at the top         scan shift simulation at both levels    closed
                 chain limit and mix clock trees
R13    low       The clock plan counts 16 SRAM clock pins    24 pins counted, both deskew SRAM clocks    insertion and skew script listing all   open
                 instead of 24                               on core_clk                                 24 SRAM clock pins
=====  ========  ==========================================  ==========================================  ======================================  ======

Of the open rows, R5 has a bench run with one lane's reset alone in
mid-traffic (the rejoin run) and one with the only enabled lane's reset, not
yet one for each lane. R3 and R4 have the floorplan checks and the channel
count of the plan, and the top's global route, which ends with zero overflow,
and wait for its detailed route. R7 and R13 have the designed top tree, whose branches land
within 430 to 440 ps of one target at SS, and wait for the insertion and skew
script on a routed top. R10 has the lane's ir check passing (within 0.5%) and
waits for the top's. R9 is closed by the bench runs and by the crossings check
on the routed lane; the top's crossings check waits for its final netlist. R12
is closed by the scan shift simulation of the routed lane (3 chains) and of
the placed top with the routed lane netlist (26 chains).

3 Findings of the Second Review
===============================

The second reading found the cases below. Each was worked through on the plan
before any RTL existed.

=====  ========  ==========================================  ==========================================  ======================================  ======
Id     Severity  Failing case                                Fix                                         Covered by                              Status
=====  ========  ==========================================  ==========================================  ======================================  ======
S1     high      A locked lane slips one bit; the cyclic     The lane checks the marker at every 2048th  rx_lane_tb sync run with a one-bit      closed
                 code gives a codeword with at most two      payload word and drops lock when it is      slip; model self test of the rotated
                 errors, so lock holds on shifted data       missing from a codeword that did not fail   codeword
S2     high      A lane whose PHY stops stays aligned and    An aligned lane that holds up the read for  rx_codec_tb run with phy3_valid held    closed
                 stops the common read, so all lanes stop    16 cycles with an empty buffer is dropped;  low
                                                             its outstanding outcome counts as failed
S3     high      The latest lane, reset while the others     At each marker position the read waits up   rx_codec_tb run with the latest lane    closed
                 run ahead, can never rejoin                 to 28 cycles for a locked lane whose        locking last and after its reset
                                                             marker has not arrived
S4     medium    With every lane lost or disabled, the       With no enabled lane aligned, the partial   rx_codec_tb lane-enable run with all    closed
                 marker-position counter never moves and     block is discarded, enables apply at once   lanes disabled and one enabled again
                 the deskew cannot restart                   and the first marker restarts the counter
S5     medium    A single error in c[511] gives a locator    A parity disagreement fails a codeword      rx_lane_tb errors run with errors in    closed
                 of degree 0 and odd parity, and the parity  only with a degree-3 locator; for degree    c[511]; model self test of the old
                 rule fails a correctable codeword           0 to 2 it is an error in c[511]             rule
S6     high      The core-side pins of the two easternmost   Core-side pins on the lane's south edge,    floorplan check of pin sides; top       open
                 lanes face the die edge with no channel     R0 or MX chosen per lane so that this       global route
                                                             edge faces a channel or the strip
=====  ========  ==========================================  ==========================================  ======================================  ======

S6 has the floorplan checks of both levels, which hold every lane's core-side
edge to a channel, the strip or the pocket, and the top's global route, which
ends with zero overflow; it waits for the top's detailed route.

4 Findings from the Runs
========================

The first runs of the full pass found the cases below. The plan was changed
for R15 and R16, and the floorplan for R14 and R17. With both changes the top's
global route ends with zero overflow.

=====  ========  ==========================================  ==========================================  ======================================  ======
Id     Severity  Failing case                                Fix                                         Covered by                              Status
=====  ========  ==========================================  ==========================================  ======================================  ======
R14    high      The eight deskew SRAMs fill the 17.06 um    The deskew SRAMs stand in a row between     top global route with zero overflow     closed
                 strip, so only M6 runs east-west over them  the lower and upper pairs of the pocket,    (runs/rx_codec_global_route.rst)
                 (about 200 tracks), while about 800 nets    so that only lane outputs cross the strip
                 cross the strip's west end; global route
                 overflows by about 80,000 after 10 passes
R15    high      The top's 4,243 flops exceed its two        The deskew read data register is dropped,   scan stitch report (1,957 and 1,958     closed
                 chains of 2,000                             since the SRAM's output register stands     flops); top bench passes unchanged
                                                             in; 3,915 flops remain
R16    high      With every lane disabled, the flush         Draining lanes stay until the block's last  rx_codec_tb rejoin run, every lane      closed
                 clears the gearbox before rows 254 and 255  row is emitted, the flush waits five        disabled in blocks 4, 9 and 10 of a
                 of the block reach the deinterleaver, so    cycles with no lane aligned, and no read    marker period
                 the last complete block is lost             starts before it
R17    high      The 260-net output bus and other top nets   M8 is listed in global routing with no      top global route with zero overflow     closed
                 run north over lanes 4 and 6, where the     capacity, since the router blocks the top   (runs/rx_codec_global_route.rst);
                 router finds no free vertical track; with   layer over a block unless a layer above is  no M8 wire after the detailed route's
                 the deskew SRAMs moved next to the          in range, and M7 is not derated; a 1.08 um  first pass
                 gearbox, about 32,000 of overflow stays     north gap without rows gives the router
                 over the lanes after 10 passes              free rows beside the out_ pins
=====  ========  ==========================================  ==========================================  ======================================  ======

