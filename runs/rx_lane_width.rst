.. ===========================================================================
.. rx_lane_width.rst  Choice of the Chien search width
.. ===========================================================================

=====================================
Run Record: Chien Search Width
=====================================

The specification plans 26,000 cells a lane and accepts a Chien search of 32
to 64 positions a cycle. The lane was synthesized at both widths with the
project's Yosys script (``flow/synth.tcl``) at SS, LVT, RVT and SLVT allowed,
DFFHQNx1 flops, and the lane placed at width 32.

The figures are given below.

===========================  ==============  ==============
Figure                       CHIEN_WIDTH 32  CHIEN_WIDTH 64
===========================  ==============  ==============
cells after synthesis        12,878          15,737
cell area after synthesis    1,976 um^2      2,380 um^2
flops                        2,938           3,142
core_clk slack, synthesis    not recorded    +58 ps
core_clk slack, placement    +80.9 ps        +33.1 ps
===========================  ==============  ==============

Both widths fall well short of the estimate, because the estimate assumed
more logic in the key-equation solver and the Chien evaluators than the
scaled Peterson solution and the constant-matrix evaluators need. Width 64 is
kept, as the value nearest 26,000. It also halves the Chien search time of a
codeword (8 cycles instead of 16), so the outcome is known sooner and the
decoder latency at the ports fell from 23 to 22 cycles in the decoder's own
unit test. No logic was added to reach a size.

The first mapping at width 32 missed core_clk by 64 ps with the default ABC
script. The worst path was the root count of ``bch_chien``, a linear chain of
adders. The synthesis script balances the logic before mapping, which gave
+169 ps before placement for 0.8% more area. A tree in the RTL would be more
robust, and remains open. Synthesis also merges the replicated locator
registers of ``bch_chien``, so one register drives all evaluators; timing still
meets, and keeping the copies is open.
