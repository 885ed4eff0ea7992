.. ===========================================================================
.. rx_codec_mutants.rst  Top mutants and the scan-mode test
.. ===========================================================================

===================================
Run Record: Top Mutants (Scan Mode)
===================================

The top's benches caught 25 of the 30 mutants of the draw over all modules,
one under the bar of 26. The check was run again on the bench of commit
b018a82 with ``signoff run signoff/rx_codec.toml --only design,bench,mutants
-j 4`` and its own output folder.

1 Change
========

The ready run now ends in scan mode. In the middle of a block's read it stops
the functional clocks low, raises scan_mode and clocks scan_clk at 100 MHz for
24 cycles with out_ready high. Every output must change only at a rising edge
of scan_clk, and at least 16 rows must leave in those cycles. This catches
mutant 27 (lane 0's scan clock inverted at its clock mux), under which the
core domain moves on the falling edge of scan_clk.

=====================  ============  ============
Draw                   Before        After
=====================  ============  ============
all modules (bar 26)   25 of 30      26 of 30
control (bar 14)       18 of 20      18 of 20
=====================  ============  ============

2 Survivors
===========

The survivors below have no better test yet. They are listed as weaknesses of
the benches.

======  ======================================================  ==========================================================
Number  Change                                                  Why no run sees it
======  ======================================================  ==========================================================
8       lane 2 codeword buffer, stage_slot[0] stuck at 1 in     a write to slot 0 word 8 also lands in slot 1 word 8, at
        the word enable of slot 1 word 8                        least 41 cycles after that codeword started, after the
                                                                Chien search has read the word (by about cycle 26)
11      lane 1 threshold request synchronizer, first stage      one extra request pulse a few rclk cycles after a lane
        reset to 1                                              reset, which leaves the same threshold in the front end
14      counters, LOCK_LOSSES low-byte flag of lane 2 reads     needs at least 248 lock losses on one lane, about 25 us of
        lane 0's count                                          traffic, far over the bench's time budget
20      gearbox row_number reset value                          row_number is loaded again before row_valid rises, and the
                                                                deinterleaver reads it only while writing
95      lane 0 front end, term_parity reset value (control)     not analysed
103     deskew emit_q reset value (control)                     not analysed
======  ======================================================  ==========================================================

3 Failed Codewords on Every Lane
================================

The decoder RTL of commit ba252d6 changed the draw. Its new mutant 4 holds
lane 6's result_fail at 0 in the Chien search, and the run of ``signoff run
signoff/rx_codec.toml --only lock,design,bench,mutants,coverage -j 3`` on that
commit counted it as a survivor (25 of 30), because its equivalence proof did
not end within the tool's time limit. In the mutated netlist result_fail is
cleared one cycle after it is loaded, and lane_output always takes the
outcome in that cycle, so the mutant is equivalent; runs with less load proved
it so and drew mutants 30 and 31 instead, which the bench catches.

The errors run was still extended (commit 1f30b56). It puts one failed
codeword on each lane alone in its block, in the three failing kinds of the
outcome table, and checks IRQ_STATUS, cfg_irq, the lane's FAILED count and
out_error for each lane. With one lane's result_fail forced to 0 in a copy of
the RTL, the old bench passed all eight runs and the new one fails the errors
run on every lane.

=====================  ============  ============
Draw                   ba252d6       1f30b56
=====================  ============  ============
all modules (bar 26)   25 of 30      26 of 30
control (bar 14)       18 of 20      18 of 20
=====================  ============  ============

The margin on the all-modules bar is zero, and it rests on the proof of
mutant 4 ending in time. The per-lane check with one failure alone in a block
covers one failing kind a lane for each seed; the other kinds are seen on
each lane only through the FAILED and LOCK_LOSSES counts. The bench waits a
fixed 150 ns for the counters and the interrupt after a failure, since the
specification gives no bound.

4 Open Points
=============

The eight bench runs took 59 to 66 s together in Verilator, over the 40 s
that the sign-off command asks for; with the constant powers of alpha named as
localparams (commit ba252d6) they take 13.3 s. A run of the bench from random
initial values stopped at 2 ns on the decoder's assertion of the first
payload word, because the resets start low without an edge and some reset
synchronizers hold random values at the first clock edge; the decoder's and
the Chien search's assertions are now armed at the first reset (ba252d6).
