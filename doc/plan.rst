.. ===========================================================================
.. plan.rst  Specification and implementation plan
.. ===========================================================================

================================================
Frymburk-RTM Receive Codec: Specification
================================================

1 Design
========

The receive codec sits at the cable end of the Frymburk-RTM retimer. It takes
eight fiber lanes of 25.6 Gb/s from the PHY, each carrying BCH(512,484)
codewords, and hands 193.6 Gb/s of outer-coded data to the outer decoder. Each
lane is a hardened partition ``rx_lane`` that finds the codeword alignment,
crosses from its recovered clock into the core clock and decodes the inner
code. The top ``rx_codec`` removes the skew between lanes, reorders rows through
a ping-pong deinterleaver and drives a 256-bit valid/ready bus. An AXI4-Lite
port sets thresholds and lane enables and reads counters.

The design is built on ASAP7 at a core clock of 1.125 GHz (888.9 ps). The data
format, the ports, the registers and the behaviour at the boundaries are given
in the interface document. This document gives the units, the clocking, the
sizes and margins with their derivation, the floorplan and the power grid.

2 Units and Pipeline
====================

2.1 Lane Partition
------------------

The lane pipeline runs from the PHY pins on the west edge to the core-side
pins. Its units are listed below.

=================  =========  ===============================================================
Unit               Clock      Function
=================  =========  ===============================================================
lane_frontend      rclk       capture registers, 63-bit window and bit-slip aligner, codeword
                              check for the hunt, hunt and lock state machine
threshold_sync     both       request and acknowledge handshake of the lock threshold
elastic_buffer     both       16 x 33 flop FIFO, 5-bit Gray pointers, start threshold
bch_syndrome       core_clk   S1, S3, S5 and overall parity, 32 bits a cycle
bch_keyeq          core_clk   error locator for up to three errors, three stages
bch_chien          core_clk   CHIEN_WIDTH evaluators a cycle, error mask, root count, outcome
codeword_buffer    core_clk   three codewords of 512 bits in clock-gated flops
lane_output        core_clk   correction, parity strip, 32-to-44 repacking, output registers
lane_monitor       core_clk   loss-of-lock count, marker check, rehunt request, status
toggle_sync        both       lock events and rehunt requests between the clocks
=================  =========  ===============================================================

CHIEN_WIDTH is 64. The first synthesis counted 12,878 cells a lane at 32 and
15,737 at 64, against an estimate of 26,000, so the width nearer the estimate
is kept. At 64 the Chien search of a codeword takes 8 cycles instead of 16,
which also shortens the time to the outcome.

The syndrome accumulator is a loop that cannot be pipelined. It holds only the
constant multiplication by alpha^32j and the final XOR. The contribution of
each word is a constant matrix over GF(2), computed and registered one cycle
ahead. The error locator reaches the Chien evaluators through replicated
registers, at most eight evaluators a copy.

2.2 Top Level
-------------

The top's units are listed below.

================  ============================================================================
Unit              Function
================  ============================================================================
deskew_slice      write side of one lane, one 32x46 two-port SRAM, marker detection
deskew            common read control, marker-position counter, join, start, pause and timeout
deskew_outcome    outcome of each lane's open codeword and the error flag of each block
gearbox           eight 44-to-32 slices in lockstep, row assembly
deinterleaver     two banks of four 256x64 SRAMs, bit-reversed writes, bank handoff, block drop
out_stage         output register and a two-entry skid buffer
axi_regs          AXI4-Lite slave on cfg_clk, registers in core_clk, interrupt
counters          per-lane and block counters in core_clk
================  ============================================================================

Both SRAM reads are registered. Read data of the kit's SRAM models is valid
218 ps after the clock edge that takes the address, so each read takes one
cycle and its data is registered in the next. The deskew read enable and
address come straight from flops, so the read data reaches the gearbox three
cycles after the read decision.

3 Clocking and Resets
=====================

3.1 Clocks
----------

The clocks are listed below. Setup uncertainty is 3% of each period and hold
uncertainty is 8 ps.

==========  ==========  ===============================================================
Clock       Period      Relation
==========  ==========  ===============================================================
core_clk    888.9 ps    main clock, from the chip PLL at the notch
cfg_clk     1777.8 ps   core_clk divided by 2 at the chip; a generated clock in the SDC
rclk0-7     1249.7 ps   800 MHz + 200 ppm; asynchronous to every other clock
scan_clk    10 ns       scan shift only
==========  ==========  ===============================================================

Paths between core_clk and cfg_clk are timed as synchronous paths at one core
period. A clock_mux wrapper at each clock root selects scan_clk in shift mode.
The crossings between each rclk and core_clk are Gray pointers through
two-stage synchronizers, a request and acknowledge handshake and toggle
synchronizers. Each crossing path is bounded to 700 ps.

3.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released through a
two-stage reset synchronizer clocked by that domain. Every other register
resets synchronously, because scan flops have no asynchronous reset. In a lane,
``phy_rst_n`` and ``core_rst_n`` feed the reset synchronizers of both lane
domains, so either reset clears both sides of every lane crossing at once, and
no false event or pointer step appears at release.

A reset synchronizer holds its output for two edges of its own clock after the
input is released. Every register of a domain is therefore cleared by at least
two edges of its clock, however short the pulse. The specified minimum of 20 ns
covers 16 rclk periods and 11 cfg_clk periods, and leaves margin for the
asynchronous pulse width of the reset flops and for the top's synchronizers.

4 Sizes and Margins
===================

4.1 Decoder Latency
-------------------

The latency is counted from the first word of a codeword entering
bch_syndrome to the first corrected payload word at ``dec_data``. The budget is
given below, in core cycles.

=====================================================  ======
Step                                                   Cycle
=====================================================  ======
16th word enters the decoder                           15
final syndromes registered                             16
error locator (three stages)                           19
Chien evaluation of buffer words 0 and 1               21
first 44-bit word corrected, repacked and registered   23
requirement                                            30
=====================================================  ======

4.2 Elastic Buffer Start Threshold
----------------------------------

A word written at an rclk edge t is visible to the read side once the second
synchronizer stage holds the new pointer. This is at the earliest one core
period after t. At the latest it is 700 ps plus three core periods after t,
from the bounded crossing delay, one edge lost to metastability and the second
stage. The spread is D = 700 + 2 x 888.9 = 2477.8 ps.

The read side starts at a core edge when T words of the codeword are visible,
and takes word k at the k-th edge after that. In the worst case word T-1 is
seen as early as possible and every later word as late as possible. Words come
at most 1250.25 ps apart, and the read gains 361.35 ps on each word, so word 15
binds:

  (16 - T) x 1250.25 + 2477.8 <= 15 x 888.9 = 13,333.5 ps

This gives T >= 7.3. The start threshold is 9 words, which leaves 2104 ps
for clock uncertainty and jitter. In simulation without path delay, a
threshold of 5 failed and 6 passed. At most 9 words are visible at a start and
about 3 more are in flight, so the 16 entries never overflow at line rate.

4.3 Deskew Buffer, Wait and Timeout
-----------------------------------

Each lane delivers 0.489 payload words a core cycle, as bursts of 11 words
every 22.5 cycles. The common read takes one word from every aligned lane when
all of them have one. The deskew constants are derived as follows.

- WAIT is 28 cycles. Markers of the lanes arrive at most 24 cycles after the
  first marker of a round, and 4 cycles cover burst jitter and the write
  registers. The pause is counted from the first marker of a round, so the
  room it takes in the other slices is bounded however early they are.
- TIMEOUT is 16 cycles. It must exceed the normal gap between a lane's bursts
  (10 to 12 cycles). It must also leave room in the earliest slice: its lead of
  18 to 19 words, up to 12 more words in 16 cycles and 2 in flight stay
  within 32.

The largest occupancy of an aligned slice, measured with synthetic lanes, is
given below.

=================================================  ===================
Case                                               Words (of 32)
=================================================  ===================
skew of 0 to 19 cycles                             14
skew of 0 to 24 cycles                             18
a locked lane that never sends a marker            17
the slowest lane stops and is timed out            20
=================================================  ===================

4.4 Bank Handoff and Output Stall
---------------------------------

A block of 256 rows arrives every 380.95 core cycles (8192 bits a lane at 0.489
x 44 bits a cycle) and is read in 256 cycles. A full bank is handed to the read
side only when the outcome of every lane's codeword straddling the block's end
is known. The read moves at the pace of the slowest lane, so the last word of a
straddling codeword can be read up to 21 cycles after the block's last row, and
the pipeline adds 3. The outer decoder can therefore hold ``out_ready`` low for

  380.95 - 256 - 24 - 3 = 98 cycles

a block. The specification gives 95, which passed at every phase tried. At
100 cycles, blocks were dropped at half of the phases.

4.5 Throughput
--------------

Each lane carries 25.6 x 484/512 = 24.2 Gb/s of payload, and the eight lanes
193.6 Gb/s. The output bus can take a row every cycle, 288 Gb/s, so the output
never limits the stream. The figure measured by the workload run of the top
bench is in the README.
