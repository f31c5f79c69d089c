.. ==========================================================================
.. spec.rst
.. Specification of the DSK skew aligner
.. ==========================================================================

=================================
DSK Skew Aligner Specification
=================================

1 Design
========

The aligner sits ahead of the equalizer of a 100G coherent receiver (DP-16QAM
near 14 GBd, 1.25 samples per symbol). It takes the four converter
tributaries XI, XQ, YI and YQ, each a word of 16 eight-bit samples per cycle
on its own lane clock, and delivers them on one core clock at 16 samples per
tributary per cycle, 72 GS/s in all at 1.125 GHz. Each tributary passes an
elastic buffer, an integer delay and a Farrow fractional delay. A skew
estimator measures the residual skew of XQ, YI and YQ against XI from the
equalizer's tap-magnitude profiles and steers each tributary's delay through
its own loop filter. An AHB-Lite slave carries gains, overrides and status.

The behaviour at the ports and registers is specified in
``doc/interface.rst``. This document gives the structure, the sizes and the
margins that follow from it. The kit is ASAP7 and the flow is
OpenROAD-flow-scripts with the project's own Tcl stages.

2 Levels and memories
=====================

The design has two levels. The lane partition is hardened once and placed
four times by the top.

=========  ============  =============================================  ===============================
Level      Module        Instances                                      Memories
=========  ============  =============================================  ===============================
Partition  ``dsk_lane``  ``u_lane_xi``, ``u_lane_xq``, ``u_lane_yi``,   2 x ``fakeregfile_64x64``
                         ``u_lane_yq``                                  (two-clock, 64 x 64)
Top        ``dsk_top``   one                                            2 x ``fakeram7_128x64``
                                                                        (single-port, 128 x 64)
=========  ============  =============================================  ===============================

Memories, clock gates and synchronizers sit behind wrappers.

=====================  ================================================================
Wrapper                Contents
=====================  ================================================================
``dsk_eb_ram``         One ``fakeregfile_64x64``, write on the lane clock, read on core
``dsk_sp_ram``         One ``fakeram7_128x64``
``dsk_clock_gate``     ``ICGx1_ASAP7_75t_R``, with SE on the scan enable
``dsk_sync``           Two-flop synchronizer chain
``dsk_reset_sync``     Asynchronous assertion, synchronous release, bypassed in test mode
=====================  ================================================================

The kit's model of the regfile has other ports than its views, and the
128 x 64 RAM has no model, so both behavioural models are the project's own
(``rtl/model``).

3 Clocks, resets and modes
==========================

The clocks are listed below. Their names are the SDC names and the port
names.

==============================  ==========  ============  ===============  ===============================
Clock                           Level       Period func   Uncertainty      Sinks
                                                          setup / hold
==============================  ==========  ============  ===============  ===============================
``core_clk``                    both        0.889 ns      25 / 8 ps        Lane read side and Farrow,
                                                                           regfile read, top but AHB
``lane_clk0`` to ``lane_clk3``  top         0.889 ns      25 / 8 ps        Lane t capture and write side
``lane_clk``                    partition   0.889 ns      25 / 8 ps        As above
``hclk``                        top         4.0 ns        100 / 8 ps       AHB slave and its registers
==============================  ==========  ============  ===============  ===============================

All clocks are mutually asynchronous. The modes are ``func`` and ``shift``.
In ``shift`` every clock runs at 10 ns and ``scan_en`` and ``test_mode`` are
held at 1 by case analysis. In ``func`` both are held at 0.

Resets. ``core_rst_n`` and ``hresetn`` are synchronous to their clocks and
are registered once at the top before they fan out, so that a reset of one
domain never changes a running register of that domain between its edges.
``lane_rst_n<t>`` is asynchronous. In the lane's write side it is ANDed with
the core reset and passed through ``dsk_reset_sync`` (asynchronous assertion,
release on the second lane clock edge). Toward the lane's read side it
crosses through ``dsk_sync``, so that its assertion reaches ``core_clk``
logic only on a ``core_clk`` edge. ASAP7 has no scan flop with an
asynchronous reset, so every register other than a reset synchronizer takes
a synchronous reset, and datapath registers take none. Every functional
clock gate is forced open while its domain is in reset.

4 Lane partition
================

4.1 Pipeline
------------

The lane data path runs west to east. The table gives its stages. The
latency count of ``doc/interface.rst`` starts at the read stage.

=====  ============  ========  ===============================================================
Cycle  Stage         Clock     Function
=====  ============  ========  ===============================================================
(w)    capture       lane      ``adc_data`` and ``adc_valid`` registered at the west pins,
                               written one lane cycle later at the write pointer
1      read          core      Address = rd_count - c; regfile data registered
2      window        core      Four-word delay buffer shifted, 16 + ``FARROW_TAPS`` - 1
                               samples selected at the fine part f and registered
3      sub-filters   core      v0 to v3 for 16 samples, coefficients of at most two terms
4, 5   Horner 1      core      h2 = v2 + floor(v3 mu / 64), product then sum
6, 7   Horner 2      core      h1
8, 9   Horner 3      core      h0
10     output        core      Round, saturate, registered at the east pins
11,12  top stages    core      Two registers in the top, the last at its east pins
=====  ============  ========  ===============================================================

Each Horner step takes two stages because a 18 x 6 multiply-add is about
765 ps in LVT at the slow corner against a budget of about 740 ps after
uncertainty, derates and register overhead. The latency of 12 is within the
limit of 16. The delay value, the valid mark and mu travel with each word.
mu is registered once for every four samples to bound its fan-out.

4.2 Word widths
---------------

Samples are 8 bits. With the coefficients in units of 1/64, the largest
sum of coefficient magnitudes is 128/64 (row C1), so each v_m lies within
+-128 x 128 = +-16,384 and needs 16 bits. Horner keeps h_m within
|v_m| + |h_m+1|, which bounds it by 2^16, so h is 18 bits with margin. The
output takes bits 13 to 6 of h0 + 32 and saturates.

4.3 Elastic buffer
------------------

Each lane has two regfiles, samples 0 to 7 in regfile A and 8 to 15 in
regfile B, 64 words deep. The pointers are 7 bits (6 address bits and a
wrap bit). The write pointer crosses to ``core_clk`` and the read count
crosses to the lane clock, each Gray coded and each through ``dsk_sync``.
The read count is the common ``rd_count`` of the top, which the lane
Gray-codes in a register that only the core reset clears, so that it keeps
running through a lane reset.

The 64 words are shared as follows.

===================  ===========  ============================================================
Share                Words        Use
===================  ===========  ============================================================
Coarse delay         0 to 47      48 words
Start depth          8            Write count seen on ``core_clk`` at the start
Crossing and start   up to 4      Synchronizer and start pipeline at the start
Elastic margin       4            Phase wander, plus and minus
===================  ===========  ============================================================

The core side measures the occupancy as the synchronized write pointer minus
the read count, and takes its value in the first running cycle as the
reference. The slip flag is set while the occupancy differs from the
reference by more than 4 words. The reference is held in a register that
only the core reset clears.

Lane restart. When a lane is reset alone, its write side comes out of reset,
waits four lane cycles for the synchronized read count to settle, and then
loads its write pointer with that read count plus the reference occupancy
plus 5 words. The 5 words cover the read count's age at the write side and
the write pointer's age at the core side, about 2.5 cycles each. The write
count then maps arrival time to the buffer address as before the reset,
within two words.

4.4 Delay control
-----------------

The active delay is a 16-bit register that changes once per word. The coarse
part c is held in a register that changes only at a realignment, so the
read address advances exactly one word per cycle. At a realignment the
delay buffer's three older words are marked invalid.

5 Top
=====

5.1 Skew estimator
------------------

Snapshot RAM holds the latest snapshot at address i (tap index), one 64-bit
word of four magnitudes. Profile RAM holds P the same way. A pass first
reads each snapshot word and the matching profile word and writes the
updated profile word, two cycles per tap, then releases the link. It then
correlates from the profile RAM alone, reading address i and i + L in turn,
so that each multiply-accumulate step takes two cycles. An acquisition pass
of span 48 takes about 97 x 128 x 2 = 24,800 cycles (22 us), and a tracking
pass about 3 x 128 x 2 cycles. Products are 16 x 16 bits in a pipelined
multiplier for each of XQ, YI and YQ, and sums are 40 bits. The division of
the tracking error is a serial divider of 13 steps.

5.2 Control and crossings
-------------------------

Settings are held in shadows on ``hclk`` and taken by the core in one cycle
at a toggle handshake. Status returns by a second toggle handshake. Both
toggles cross through ``dsk_sync``. After either reset ends, one transfer
from the shadows follows. The core side requests it by toggling its
acknowledge path, so neither side depends on the toggle's parity.

5.3 Start and read count
------------------------

The top sends ``wr_start`` to all lanes, through one register per lane, once
every enabled lane reports ``seen``. It starts ``rd_count`` in the first
cycle in which every enabled lane reports ``depth reached``, and drives
``rd_count`` and ``rd_run`` to the four lanes through one register per lane.

5.4 Output pipeline
-------------------

Each lane's ``out_data`` and ``out_valid`` pass two top registers, the last
at the east pins, at the lane's height.

6 Sizing
========

The sub-filter length ``FARROW_TAPS`` may be 4, 5 or 6. It is set from the
first synthesis so that a lane comes nearest its planned 22,000 cells.
Throughput does not depend on it.

7 Verification
==============

The reference model (``model/``) computes the Farrow coefficients and their
interpolation error, the data path bit for bit, the delay update rule and
the estimator. The testbench (``tb/``) is written from ``doc/interface.rst``
and checks every output sample against its own computation of section 3.2.
