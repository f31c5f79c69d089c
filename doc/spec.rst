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

The behaviour at the ports and registers is specified in the DSK Skew
Aligner Interface Datasheet. This document gives the structure, the sizes and the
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

Outside reset, the Farrow clock gates of a lane are closed in every cycle in
which the lane does not run: before the start, while the lane is disabled in
``CONTROL``, and after a lane reset until its read side rejoins the read
count. A disable closes them in the cycle after ``lane_enable`` falls at the
lane port, because the lane registers it.

3.1 Capture side of the lane clock
----------------------------------

The converter word may change at the lane clock's edge at the block port
(input delay 0 to 400 ps), so a capture register holds only if the word
reaches it later than the clock does, by the register's hold time, the
8 ps of uncertainty and the derates. The clock and the word pass the same
kind of path to the lane, a port buffer at the top and a port buffer in the
lane, so every picosecond of the lane clock's insertion at the capture
registers is a picosecond of hold delay on each of the 516 converter bits.
The lane clock is therefore built in three parts, all beside the lane's
clock pin on the west edge.

=============================  ================================================  ==============================
Part                           Structure                                         Insertion in the lane
=============================  ================================================  ==============================
Capture branch                 The capture gate cloned into 8 ``ICGx4`` gates,   One gate: 51.4 ps (SS),
                               each beside 16 capture registers, every gate's    34.8 ps (FF)
                               clock pin on the lane's clock port net;
                               ``capture_valid`` on a matched buffer chain
Regfile write clocks           One ``BUFx12`` from the port net and the          Write on the falling edge
                               wrapper's inverter
Write side                     The tree builder's tree on the lane's root        A root and one leaf stage,
                               buffer, its registers held in a 30 um strip       25 ps after the lane clock's
                               along the west edge (section 7)                   mean (SS)
=============================  ================================================  ==============================

The insertion figures are from the lane's clock pin with a 20 ps edge and
no driver, as the top's views see it, on the placed tree of run R10.
The remaining hold need of a capture register, counted from the port's
edge, is the gate's delay and the flop's hold time (8.9 ps at SS, 6.9 ps at
FF), the uncertainty and the derates, less the lane's port buffer (20 ps at
SS, 10 ps at FF), so about 48 ps at SS and 40 ps at FF. That part is still
covered by hold delay. Release 1.0 carried 6,904 hold-delay cells on its
converter paths (run R9r and T8r): 7.9 a bit at the top, 3 a bit in each
lane before the capture register and 2.4 after it, nearly all ``BUFx2``.
``make check-converter`` holds the block to a tenth of that count, 690.
It counts every buffer and delay cell on a converter path but the one
buffer that each level puts at its port, and that one too where it is an
HB delay cell.

The bar cannot be met with a gated capture branch. Flat at FF on run T9,
a capture register is clocked 51.0 ps after the port's edge, and with the
8 ps uncertainty and its hold time of -4.0 ps the word must reach it 55.0
ps after that edge. The port, the top's port buffer (a ``BUFx2``, about
12 ps), the wire and the lane's port buffer (10.1 ps) give about 23 ps,
so each bit needs about 32 ps of hold delay at FF. The largest delay cell,
``HB4xp67``, gives 33.4 ps there. One cell a bit (516 in all, 7.5% of
1.0's count) would therefore leave under 2 ps of hold at FF, while the
top's flow repairs hold with 15 ps to spare and the lane needs about 6 ps
more than its port buffer gives against its own budget. Every bit takes
two cells, one at each level, so about 1,032 cells (15%) is the least that
this structure carries. Run T9p confirmed the top's share: with a
``BUFx2`` as each port's buffer, the top put two delay cells on every
converter bit. The 33.4 ps are the capture gate's: a capture branch without
a gate would need about 34 ps less hold delay, little or none beyond the
port buffers, but the capture registers would then be clocked in every
cycle and need an enable, an RTL change that this design does not
make.

The capture registers drive the regfiles' write data. Their clock to output
at FF (about 28 ps) is less than the regfile's 50 ps hold, so a write on the
same edge would need hold delay on every bit. The regfile is written on the
falling edge instead (``dsk_eb_ram``), half a period after the capture.
Hold on that path is then half a period, and setup keeps 444 ps less the
capture register's delay. Write address and enable come from write-side
registers on the rising edge in the same way. The core side still reads a
word only after the synchronized write pointer shows it, and the write now
completes half a period before the pointer moves, so nothing changes at any
port.

The capture registers and the write side must lie within the 44 ps window
of sign-off's port registers around the lane clock's mean, and the lane's
port budgets count from that mean. The write side is held beside the clock
pin so that its tree is two stages deep. In release 1.0 the placer put it
at the lane's east end, 200 um from the pin, beside the readers of its
pointer and marks.

Scan chain 0 of each lane runs on the lane clock through the capture
registers and the write side, and it is ordered again leaf by leaf after
the tree. A shift link from a capture leaf into a later write-side leaf
takes hold repair at FF, like any link between leaves.

The Gray write pointer and the valid marks now travel about 200 um to the
core side, and the Gray read count as far back. Every path from the lane
clock to ``core_clk`` and back stays bounded at 800 ps, and
``make check-gray-bus`` measures delay and bit-to-bit spread of both Gray
buses. The top's converter budget (design review C1 and C2) is unchanged in
form: setup counts from the lane's clock pin plus the late arrival of the
lane's reference register, which the view sessions write, and hold from the
port's edge. ``make check-converter`` reports the hold-delay cells on the
converter paths by level, the converter ports' slack and the lane clock's
arrivals at the capture registers, the write side and the regfiles.

4 Lane partition
================

4.1 Pipeline
------------

The lane data path runs west to east. The table gives its stages. The
latency count of the interface datasheet (section 3.4) starts at the read
stage.

=====  ============  ========  ===============================================================
Cycle  Stage         Clock     Function
=====  ============  ========  ===============================================================
(w)    capture       lane      ``adc_data`` and ``adc_valid`` registered at the west pins,
                               written one lane cycle later at the write pointer
1      read          core      Address = rd_count - c; regfile data registered
2      window        core      Four-word delay buffer shifted, 16 + ``FARROW_TAPS`` - 1
                               samples selected at the fine part f and registered
3      sub-filters   core      v0 to v3 for 16 samples, coefficients of at most two terms
4, 5   Horner 1      core      h2 = v2 + floor(v3 mu / 64), carry-save rows then one add
6, 7   Horner 2      core      h1
8, 9   Horner 3      core      h0
10     output        core      Round, saturate, registered at the east pins
11,12  top stages    core      Two registers in the top, the last at its east pins
=====  ============  ========  ===============================================================

Each Horner step takes two stages because a 18 x 6 multiply-add is about
765 ps in LVT at the slow corner against a budget of about 740 ps after
uncertainty, derates and register overhead. The first stage reduces the six
partial products and 64 v to two carry-save rows, and the second adds them
(about 520 ps and 300 ps of logic at the slow corner before placement). A
plain product-then-sum split left 758 ps in the first stage. The latency of
12 is within the limit of 16. The delay value, the valid mark and mu travel
with each word. mu is registered once for every four samples to bound its
fan-out.

``delay_target`` and ``delay_load`` are registered once in the lane for the
clamp, so a value at the lane port in cycle k applies to the word read at
edge k + 2. ``lane_status[3]`` is high in the cycle before the first
realigned word is read. Disabling a lane clears ``out_valid`` from the next
cycle, and the first valid word follows 13 cycles after ``lane_enable``
rises again.

4.2 Elastic buffer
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
the read count, registered. The reference is the occupancy of the cycle
after ``rd_run`` rises, which is the first one computed on the running read
count, and the read side starts one cycle after that, two cycles after
``rd_run``. The slip flag is set while the occupancy differs from the
reference by more than 4 words, so it is first set at 5 words either way,
and only while the read side runs. The depth report is held until a
read-side reset, because the write count wraps at 128. The reference is
held in a register that only the core reset clears.

Resets at the crossing. Each side takes every reset that reaches the lane:
the write side through a ``dsk_reset_sync`` on the lane clock, the read
side through a ``dsk_reset_sync`` on ``core_clk`` for ``lane_rst_n`` and
directly for the lane's ``core_rst_n``. Both synchronizers assert at once,
so a pulse of any width resets both sides. The read side sees a lane reset
two to three cycles after it falls, and stays in reset for six cycles after
either reset ends. That covers the write side's clearing at its next lane
clock edge and the two-flop crossing back, so no core-side copy of the
write pointer or of the write side's seen flag from before the reset is
used afterwards, and the lane reports no input seen in those cycles.

Lane restart. When a lane is reset alone, its write side comes out of reset,
waits four lane cycles for the synchronized read count to settle, and then
loads its write pointer with that read count plus the reference occupancy
plus 5 words. The 5 words cover the read count's age at the write side and
the write pointer's age at the core side, about 2.5 cycles each. The write
count then maps arrival time to the buffer address as before the reset,
within two words. The write side's run flag crosses to ``core_clk`` and,
delayed by two cycles so that the restarted pointer has reached the
occupancy register, allows the read side to rejoin. The read side then
rejoins once the occupancy lies within the margin of the reference, and a
lane that waits to rejoin does not set its slip flag.

4.3 Delay control
-----------------

The active delay is a 16-bit register that changes once per word. The coarse
part c is held in a register that changes only at a realignment, so the
read address advances exactly one word per cycle. At a realignment the
delay buffer's three older words are marked invalid.

4.4 Farrow coefficients
-----------------------

The fractional delay is a Farrow filter ("Measure and Calibration of Time
Error in Parallel ADC", section 3). Each coefficient of the delay filter is
approximated by a cubic polynomial in the fraction mu/64, so the filter
becomes four fixed sub-filters C0 to C3 whose outputs are combined by Horner
evaluation in mu. Every coefficient is a sum of at most two signed powers of
two in units of 1/64, as in the two-term CSD filters of "A New Timing Skew
Calibration Technology for Multi-channel Parallel Sampling Systems",
section 3, so each sub-filter is a small adder tree.

Tap k of an N-tap sub-filter reads x[a + o - k] with o = ceil(N/2) - 1 and
k = 0 to N - 1. Every table meets three exact conditions:

* C0 is the identity on x[a], so the output equals x[a] at mu = 0.
* The row sums are 64, 0, 0 and 0, so the gain at DC is one for every mu.
* The column sums equal 64 on x[a-1] and 0 elsewhere, so the filter would
  give x[a-1] at mu = 64. The output is then continuous when a fraction wrap
  carries into d.

The window position and the fine range follow from the tap offset o. The
table gives them for the three lengths that ``FARROW_TAPS`` may take.

=====  ==========  ===========  ==========  ===================
Taps   Offset o    Fine range   Reads       Delay range D
=====  ==========  ===========  ==========  ===================
4      1           1 to 46      x[a+1] to   64 to 51,072
                                x[a-2]
5      2           2 to 46      x[a+2] to   128 to 51,072
                                x[a-2]
6      2           2 to 45      x[a+2] to   128 to 51,008
                                x[a-3]
=====  ==========  ===========  ==========  ===================

The fine range is ceil(N/2) - 1 to 48 - floor(N/2), so that the window stays
inside the four-word delay buffer for every output sample of a word.

With 4 taps the table is the cubic Lagrange interpolator through x[a+1] to
x[a-2]. Its exact coefficients are multiples of 1/6. The values 1/6 and 1/3
are rounded jointly to 12/64 and 20/64 so that the conditions above hold
exactly. The table is given in the interface datasheet, section 3.2.

With 5 and 6 taps the sub-filters are designed by least squares over
mu = 0 to 63 and the band up to 0.8 pi (0.4 fs, the signal band at 1.25
samples per symbol), under the three conditions. A small penalty on the
coefficient energy (5e-5) keeps every sub-filter output within 16 bits. The
coefficients are then rounded to two-term values by a search. Each
coefficient of C1 and C2 takes one of its four nearest two-term values, with
zero row sum. C3 follows from the column sums and must itself be two-term.
The candidate with the least mean-square error is kept. The tables are the
following, in units of 1/64.

======  ======  ======  ======  ======  ======
5 taps  x[a+2]  x[a+1]  x[a]    x[a-1]  x[a-2]
======  ======  ======  ======  ======  ======
C0      0       0       64      0       0
C1      20      -56     -4      64      -24
C2      -14     62      -96     40      8
C3      -6      -6      36      -40     16
======  ======  ======  ======  ======  ======

======  ======  ======  ======  ======  ======  ======
6 taps  x[a+2]  x[a+1]  x[a]    x[a-1]  x[a-2]  x[a-3]
======  ======  ======  ======  ======  ======  ======
C0      0       0       64      0       0       0
C1      14      -48     -16     72      -40     18
C2      -10     60      -96     40      24      -18
C3      -4      -12     48      -48     16      0
======  ======  ======  ======  ======  ======  ======

``rtl/dsk_farrow_coef_pkg.sv`` holds all three tables, the tap offset and
the fine range as constant functions. It is generated by
``model/farrow_design.py``.

4.5 Interpolation error
-----------------------

The error is the magnitude of the difference between the filter's response
and the ideal delay of mu/64 sample, taken over mu = 0 to 63 and 161
frequencies from 0 to 0.8 pi. The table gives its peak and rms for the
unquantized design and for the two-term table.

=====  ============  ===============  ===============  ===============  ===============
Taps   Design        Peak, exact      rms, exact       Peak, two-term   rms, two-term
=====  ============  ===============  ===============  ===============  ===============
4      Lagrange      0.551 (-5.2 dB)  0.147 (-16.6)    0.551 (-5.2)     0.147 (-16.6)
5      Least sq.     0.277 (-11.1)    0.056 (-25.1)    0.290 (-10.8)    0.056 (-25.0)
6      Least sq.     0.211 (-13.5)    0.038 (-28.3)    0.212 (-13.5)    0.041 (-27.8)
=====  ============  ===============  ===============  ===============  ===============

The peak lies at the band edge near mu = 32. A 6-tap filter designed by
least squares for each mu alone still has a peak error of 0.19, so the cubic
form costs little and the tap count sets the error.

The bit-exact data path was run on a random signal of 24 tones spread over
0 to 0.4 fs, 30 LSB rms, at random mu. The table compares its output with
the ideal delayed signal, and with the same table evaluated exactly, which
isolates the fixed-point arithmetic.

=====  ==================  ================  ========================
Taps   Error, LSB rms      Below signal      Arithmetic alone, LSB
=====  ==================  ================  ========================
4      3.77                18.0 dB           0.29 rms, 0.52 peak
5      1.71                24.9 dB           0.29 rms, 0.51 peak
6      1.29                27.3 dB           0.29 rms, 0.52 peak
=====  ==================  ================  ========================

The arithmetic adds about 0.02 LSB rms to the final rounding, so a 6-bit
fraction in the Horner steps is enough.

4.6 Word widths
---------------

The ranges below are reached by full-scale inputs whose signs follow the
effective weights at each mu, so they are exact bounds, not estimates.

=====  ==================  =======  ==================  =======  ====================
Taps   v range             v bits   h range             h bits   y before saturation
=====  ==================  =======  ==================  =======  ====================
4      -16,320 to 16,320   15       -18,360 to 18,360   16       -159.9 to 158.9
5      -28,050 to 28,050   16       -28,050 to 28,050   16       -212.8 to 211.7
6      -31,620 to 31,620   16       -31,620 to 31,620   16       -217.7 to 216.6
=====  ==================  =======  ==================  =======  ====================

The widths of the lane (16-bit v, 18-bit h) therefore hold for every tap
count. The output saturates for full-scale inputs of alternating sign, which
the vectors in ``tests/cases/farrow_vectors.txt`` include.

5 Top
=====

5.1 Skew estimator
------------------

Snapshot RAM holds the latest snapshot at address i (tap index), one 64-bit
word of four magnitudes. Profile RAM holds P the same way. A pass first
reads each snapshot word and the matching profile word and writes the
updated profile word, two cycles per tap, then releases the link. It then
correlates from the profile RAM alone, reading address i and i + L in turn,
so that each multiply-accumulate step takes two cycles. From the cycle in
which a pass starts to read its snapshot, its result reaches the
corrections after 527 + 526s - 2s^2 cycles in an acquisition pass of span
s (21,167 cycles, 18.8 us, at s = 48), and the delay targets two cycles
later. A tracking pass with E above 0 takes 1,182 cycles to the
corrections, two more for each tributary whose D_t is negative and 36
fewer for each whose \|D_t\| is at least E, and 1,059 cycles where E is 0
(interface datasheet, section 4.3). Products are 16 x 16 bits in a pipelined
multiplier for each of XQ, YI and YQ, and sums are 40 bits. The division of
the tracking error is a serial divider of 13 steps.

5.2 Control and crossings
-------------------------

Settings are held in shadows on ``hclk`` and taken by the core in one cycle
at a toggle handshake. Status returns by a second toggle handshake. Both
toggles cross through ``dsk_sync``. After either reset ends, one transfer
from the shadows follows, so neither side depends on the toggle's parity.

* Core reset. While the core is in reset it acknowledges requests without
  taking them. When the reset ends it raises a request level, which travels
  beside the acknowledge toggle in the same synchronizer, and the ``hclk``
  side answers with one transfer.
* AHB reset. A reset flag, held four cycles past the reset, travels with
  the request toggle. While it is high the core follows the toggle without
  taking the shadows. The ``hclk`` side starts one transfer at the 16th
  ``hclk`` edge after the edge at which ``hresetn`` is first sampled high,
  and a ``COMMIT`` in that window merges into it.

Status registers read 0 while the core is in reset. A status change reaches
the ``hclk`` copies within 9 ``hclk`` cycles. ``CONTROL.enable`` low
holds every lane's ``core_rst_n`` low, so that setting it again restarts
the lanes as after a core reset. A lane realignment within 7 cycles after a
``delay_load`` to that lane is taken as the answer to the load, not as a
step of the lane's own.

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

5.5 Loop gain
-------------

For a tap-magnitude profile of Gaussian shape with a width of sigma taps,
the tracking error is close to eps = -G e for a residual skew of e samples,
with

.. math::

   G = \frac{4096}{\sigma^2} \, e^{-1/(4\sigma^2)}

per sample (961 at sigma = 2, 443 at sigma = 3). Its magnitude keeps rising
up to a residual of about 1.4 sigma and falls off beyond. Each tracking pass
corrects ki G / 16384 of the residual through the integrator and
kp G / 16384 through the proportional term. Both increments are rounded to
nearest, so the integrator stops once the magnitude of eps is below 128 / ki, and a
residual of up to 128 / (ki G) samples can remain on either side (0.033
sample at ki = 4 and sigma = 2).

The profile average (k) and the equalizer's own lag both delay the error
seen by the loop. The equalizer lag L is counted in snapshots: a snapshot
shows the delays that were in force L snapshots earlier. The reload pass
after a step sees a settled equalizer only when wait is at least L.

5.6 Loop settings
-----------------

The reset values of the loop registers are the following. They converge
without overshoot beyond the residual noise for profile widths of 1.5 to 3
taps and an equalizer lag of up to 2 snapshots.

==============  ==========  ============================================
Register        Reset       Fields
==============  ==========  ============================================
``LOOP_GAIN``   0x00000408  kp 8, ki 4
``ESTIMATOR``   0x00300211  enable 1, k 1, wait 2, span 48
==============  ==========  ============================================

The first planned values (ki 16, k 4) do not settle. The integrator then
corrects 0.94 of the residual per pass (width 2 taps) while the profile
average follows over about 16 passes, so the loop rings with an amplitude
of about one sample for any equalizer lag of one snapshot or more. Span 48
covers the acquisition range of plus and minus 40 taps.

5.7 Settling
------------

The model ran the closed loop with skews of +10.3 (XQ), -4.7 (YI) and +2.2
(YQ) samples, a profile width of 2 taps, 1 % noise on every tap and the
lanes reaching their targets within one snapshot. Acquisition leaves
residuals of +0.3, +0.3 and +0.2 samples. The table counts tracking passes,
from the reload pass on, until every residual stays within 0.1 sample.

========================================  =========  =====  ==========  ==============
Case                                      Settings   Lag    Passes      Overshoot
========================================  =========  =====  ==========  ==============
Acquisition, then tracking                planned    1      never       1.17 sample
Acquisition, then tracking                reset      1      1           0.01 sample
Step of XQ +1.5 and YQ -0.8 after lock    reset      1      10          0.00 sample
Equalizer lag above wait (wait 2)         reset      4      33          0.59 sample
Equalizer lag equal to wait (wait 4)      reset      4      16          0.22 sample
========================================  =========  =====  ==========  ==============

With the reset settings the residual stays within about 0.05 sample
(2.8 ps at 18 GS/s per tributary) once settled. Over widths of 1.5 to 3 taps and lags
of 0 to 2 snapshots the loop settles within 8 passes, except at a width of
1.5 taps with a lag of 2 (14 passes, 0.19 sample overshoot).

An acquisition step is taken once and is never repeated by a later
acquisition pass. When the equalizer lags by more than wait snapshots,
however, the first tracking passes after the step still see the old
profile, and they apply part of the step a second time. The discriminator
limits this to about 1.4 samples for the skews above (YI and YQ), and the
loop recovers in 40 passes. XQ, whose old lag of 10 samples lies outside
the discriminator's reach, is not affected. Wait must therefore be at least
the equalizer's lag in snapshots.

The figures are reproduced by ``python3 -m model.dsk_model --report``.

6 Port budgets
==============

6.1 Top
-------

Every budget counts from the mean arrival of its clock at the port
registers. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 4 fF. The table gives
the top's budgets.

==========================  ======  ===================  ===================
Ports                       Mode    Input delay          Output delay
==========================  ======  ===================  ===================
``adc*``                    func    0 to 400 ps          none
``out_*``                   func    none                 0 to 355 ps
``tap_*``                   func    0 to 490 ps          0 to 490 ps
``h*``                      func    0 to 2.0 ns          0 to 2.0 ns
``core_rst_n``              func    0 to 50%             none
``scan_*``                  both    0 to 50%             0 to 50%
all others                  shift   0 to 50% of 10 ns    0 to 50% of 10 ns
==========================  ======  ===================  ===================

``core_rst_n`` has no budget in the limits, so it takes half the period as
a synchronous input of ``core_clk``. ``lane_rst_n<t>`` is asynchronous and is
bounded by ``set_max_delay -ignore_clock_latency`` of 0.8 ns with no hold
check, like every crossing between clocks.

6.2 Lane partition
------------------

The lane partition is timed alone against port budgets that follow from the
top's budgets and from the top's wiring. Each budget counts from the mean
arrival of the port's clock at the lane's own registers, in the same way as
the top's budgets count from the mean arrival at its port registers. The
figures are for SS with the 5% derate.

On the west side the top allows the converter word 400 ps after the mean
arrival of ``lane_clk<t>`` at the capture registers, which lie inside the
lane. The word then passes the top's port buffer (BUFx4, 48 ps) and the wire
across the west column (about 5 ps). The lane clock passes an equal buffer,
whose delay cancels.

The top reads the lanes as timing views, in which no register of
``lane_clk<t>`` is visible, so ``at_mean_arrival`` at the top falls back to
the clock's edge at the port. Counted from there, the converter budget
would give setup the whole insertion delay of the lane clock (about 200 ps
at SS) and take it from hold. The top's SDC therefore counts the setup
budget from the lane's ``lane_clk`` pin plus the late arrival, inside the
lane, of the register from which the lane's own budgets count. Each
corner's view session writes that arrival to ``dsk_lane_CORNER_clocks.tcl``
beside the view. Hold keeps the port's edge, which is the stricter. Every
converter bit therefore carries hold delay at the top of about the lane
clock's insertion at FF, and its setup, flat, must still fit the 400 ps
budget counted from the capture registers' mean arrival.

The lane's timing views hold one scalar per arc. Setup arcs are taken at a
100 ps input edge at SS (85 ps at TT, 70 ps at FF), which each data pin of
the view declares as its ``max_transition``, so that the top's repair and
sign-off hold the top's wires to it. Hold arcs are taken at an ideal edge,
and the clock pins at 20 ps (SS), the edge of the top's clock buffers. On the east side the core-side inputs come from top
registers at the lane's east edge, and the outputs go to the first of the
top's two output stages. Both sit on a ``core_clk`` tree that is balanced to
the lane's mean arrival within 30 ps.

The table gives the budgets and what they cover.

==========================================  ======  ==========  ==========================================
Ports                                       Clock   Delay (ps)  Covers
==========================================  ======  ==========  ==========================================
``adc_data``, ``adc_valid``                 lane    0 to 460    400 + port buffer 48 + wire 5
``core_rst_n``, ``wr_start``, ``rd_count``  core    0 to 250    SDFHx1 clock to output 60, repeater 48,
``rd_run``, ``delay_target``,                                   wire 20 and tree mismatch 30 (158 ps),
``delay_load``, ``lane_enable``                                 with 92 ps left to the top
``out_data``, ``out_valid``,                core    0 to 250    wire and repeater 70, SDFHx1 setup 28
``lane_status``                                                 and tree mismatch 30 (128 ps)
``scan_in``, ``scan_out``                   own     0 to 50%    Chain 0 on ``lane_clk``, 1 to 3 on
                                                                ``core_clk``
``scan_en``, ``test_mode``                  core    0 to 50%    Held by case analysis in both modes
``lane_rst_n``                              async   max 800     Bounded alone, with no hold check
==========================================  ======  ==========  ==========================================

In shift mode every port takes 0 to 50% of the 10 ns period. The lane's
drivers are BUFx4_ASAP7_75t_R and its loads 4 fF, as at the top. Its timing
views are written without the driver, which the top's own buffers replace.

6.3 Memories with a typical view only
-------------------------------------

The regfiles and the top's RAMs have a typical view only, which serves
every corner with its cell delays derated by 10%. Their setup and hold
constraints (50 ps at every pin) are the same at every corner, and a fast
view's hold could differ from the typical one. Paths into the pins of the
profile and snapshot RAMs, whose inputs come from registers on the same
``core_clk`` tree, keep 10 ps of hold at FF in flat timing, 20% of the
constraint. The top's flow mends hold at those pins to its own margin plus
10 ps at global route and to 15 ps in its repair round on the routed
database (``RAM_HOLD_MARGIN``). The regfiles' write pins take their data
half a period after the capture (section 3.1) and their read pins from the
read side's registers, whose hold the lane's flow repairs.

7 Floorplan
===========

The lane's outline follows from its synthesized area at the partition
utilization of 54%. The flops are counted at the size of SDFHx1, which
replaces them after the floorplan, and the taps are counted too. The height
is held at 241 rows so that four lanes stack in the top's die.

===================================  ============  ==========================================
Quantity                             Value         Derivation
===================================  ============  ==========================================
Lane cell area                       6,942 um2     Synthesized netlist
Scan growth                          443 um2       5,944 flops from DFFHQNx1 to SDFHx1
Regfiles                             468 um2       2 x 8.36 x 28 um
Taps                                 77 um2        237 rows, one tap per 25 um and two ends
Lane core                            229.5 x 64.0  (6,942 + 443 + 468 + 77) / 0.54, 237 rows
Lane outline                         230.58 x      Core and a 0.54 um margin on each side
                                     65.07 um
Lane area                            15,003.8 um2  230.58 x 65.07
Top width                            274.752 um    West column 4.104 + lane 230.58 + east
                                                   strip 40.014, rounded up to the
                                                   site grid
Top height                           288.9 um      2 x 2.16 margin + 4 x 65.07 lane + 3 x 8.1
                                                   channel
Top area                             79,375.9 um2  274.752 x 288.9
===================================  ============  ==========================================

The east strip is 40 um wide, not the planned 30 um: at 30 um the placer
spread the estimator into the channel between XQ and YI, away from its
RAMs.

The lane's scan ports sit on its north (``scan_in``) and south
(``scan_out``) edges. Chain 0, on ``lane_clk``, runs through the write
registers beside the regfiles, so its two ports sit 10 to 12 um from the
lane's west edge. The other chains' ports sit mid-way along the edges.
After the clock tree is built each chain is ordered again, leaf by leaf
from its ``scan_in`` to its ``scan_out``, because a link between two flops
on one clock leaf needs no hold buffer at FF, while one between leaves
often does.

The top's scan ports keep to the north edge where they can. The global
router counts M7 over the lanes as full, so no top net crosses a lane, and
a lane's scan net from the north edge ran down the west column and missed
the half-period budget by up to 394 ps. The channel above lane t therefore
takes, from the west edge on M6, the scan inputs of lane t and the scan
outputs of the lane above it, and YQ's scan outputs leave by the south
edge below its pins. ``scan_en`` and ``test_mode`` reach XQ, YI and YQ
through one buffer each in the west column at the height of their channel.

The regfiles are stacked at the lane's west edge with 4.32 um between them,
mirrored so that their pins face east. The write side is held in a 30 um
strip along the west edge, which contains the regfiles
(``lane_write_region.tcl``), so that the whole lane clock domain lies
beside its clock pin (section 3.1). The region holds during global
placement only. The legalizer and the clock tree stage keep every other
cell out of a region, and port buffers, clock cells and repair buffers
belong in the strip too.

The top's RAMs sit at mid-height against the core's east edge with 2.16 um
between them, where ``core_clk`` and ``core_rst_n`` enter. The rows in that gap end at the RAMs' west
halo, so that no cell sits where the supply straps are sparse. Each RAM has its own M5
straps every 1.08 um and M6 straps every 2.7 um over its M4 supply rails.

The IR-drop limit of 3% per rail is shared between the levels: 0.5% inside a
lane, measured from its M6 supply pins, and 2.5% at the top, where the
supply is fed at pad footprints on the M9 straps. Each regfile is counted at
3 mW and each single-port RAM at 4 mW. The kit gives M7 to M9 0.4 ohm a
square, so the top's M8 and M9 straps are 2 um wide every 4.8 um, and its
M7 straps cross the lanes every 2.7 um to land on their M6 pins.

The RTL is frozen at commit 8d7de65, and this outline is the frozen one: a
die of 274.752 x 288.9 um (79,375.9 um2) at the top and 230.58 x 65.07 um
(15,003.8 um2) for each lane. These areas are the goals on
``die_area_um2`` for the two levels. A later RTL change needs a reason from
a report, a review finding or a failing test, given in its commit.

One such change has been made since. The regfile in ``dsk_eb_ram`` is written
on the falling edge of the lane clock (section 3.1), because the capture
registers' clock to output at FF is below the regfile's 50 ps hold, which
made the lane's flow put hold buffers on every write data bit (about 190 a
lane in release 1.0, and two or three a bit with the capture branch of
section 3.1, design review K2). No port sees the change. The outline is
unchanged. The write side's placement strip (section 3.1) is a floorplan
change only.

The closing runs measured the clocks and the supply as the table gives.
Clock figures are flat, from the block's ports at SS, over both levels'
netlists and extracted parasitics.

==================================  ==========================  =================================
Figure                              Measured                    Run
==================================  ==========================  =================================
``core_clk`` insertion, skew        478.9 ps, 66.8 ps           R7 and T6w, ``make check-flat-clocks``
Lane clock insertion, skew          214.1 ps, 30.3 ps           R7 and T6w, ``make check-flat-clocks``
Lane utilization, floorplan         54.0%                       Outline derivation, section 7
Lane utilization, routed            56.1%                       R7, ``make check-channels``
Channels between lanes              8.08 to 8.15 um             T6w, ``make check-channels``
Lane static drop                    0.38%                       R7, sign-off
Top static drop, VDD and VSS        1.26% and 1.53%             T6w, ``make check-top-ir``
==================================  ==========================  =================================

8 Sizing
========

The sub-filter length ``FARROW_TAPS`` may be 4, 5 or 6. It was set from the
first synthesis so that a lane comes nearest its planned 22,000 cells.
Throughput does not depend on it. The table gives the counts.

=============  ===============  ===============================================
Taps           Lane cells       Source
=============  ===============  ===============================================
4              41,933           Yosys and ABC, LVT, before scan and buffering
5              49,254           Same
6              51,712           Same
4 (chosen)     51,244           Flow synthesis (``synth_cells``), 2,489 buffers
=============  ===============  ===============================================

``FARROW_TAPS`` is 4, the smallest. Even so a lane is about twice the
planned 22,000 cells, so the planned size is corrected to about 51,000
cells per lane and 21,000 at the top, about 226,000 in all. Most of the lane
is the three Horner steps (about 31,000 cells at 16 samples per word) and
the sub-filters (about 12,000). The limits' ceiling of 44,000 cells, with
the size check's factor of 1.5, still holds.

9 Verification
==============

9.1 Model and testbench
-----------------------

The reference model (``model/``) computes the Farrow coefficients and their
interpolation error, the data path bit for bit, the delay update rule and
the estimator with its loop settings. Its self-test (``python3 -m
model.selftest``) holds the generated coefficient package and the vectors in
``tests/cases/`` to the design.

The testbench (``tb/``) is written from the interface datasheet. It checks
every sample of every valid output word against its own computation of
section 3.2, follows the delay update rule and the valid marks word by word, and
compares the estimator's corrections, lags and state after every pass with
an exact model of section 4. The lane partition is tested where it stands.
The runs are the following.

===============  ================================================================
Run              Covers
===============  ================================================================
``workload``     Sustained traffic on all four tributaries with saturation bursts;
                 throughput and latency figures; activity for power
``resets``       Each lane reset alone, with the first word written and the
                 arrival time against the other lanes after the restart, then
                 the core reset and the AHB reset in mid-traffic, each followed
                 by an access in the first cycle after
``delays``       Override steps across word boundaries, slewing in both
                 directions, range clamps, realignments, lane disable
``estimator``    Acquisition and tracking, a skew step after lock, equalizer lag
                 longer and shorter than the wait, a lane restart
``taplink``      Back-pressure, back-to-back snapshots, framing errors, ties,
                 error saturation, an empty XI profile
``ahb``          Register map, ERROR cases, wait states, commit counts, each reset
                 after odd and even commit counts
``drift``        Lane clock phases wandering against ``core_clk``, slip of one lane
``start``        A lane starting 30 words late, ``adc_valid`` gaps, restart by
                 ``CONTROL.enable``
``collide``      Settings committed in the middle of an estimator pass, overrides
                 against the loop, a lane restart during a pass
``edges``        Tap beats on the edges of both resets, AHB requests that meet a
                 transfer or the core's own updates
``reference``    XI moved by ``OVERRIDE_0`` and ``BASE_DELAY`` to f = 1 and
                 f = 46, across word boundaries both ways and into the clamps,
                 with the three invalid words of each realignment
===============  ================================================================

9.2 Own checks
--------------

The project's own scripts cover what the sign-off command does not measure.
Each fails on a bad input kept in ``tests/cases/``.

==================================  ==============================================
Check                               Target
==================================  ==============================================
``make check-gray-bus``             Gray pointer buses: delay at most 800 ps,
                                    bit-to-bit spread at most 250 ps
``make check-latency``              At most 16 cycles, equal on all tributaries
``make check-slvt``                 SLVT at most 28% of cells
``make check-channels``             Lane utilization within 3 points of the
                                    outline's 54% (the check's own tolerance),
                                    channels at most 12 um
``make check-reset-x``              No control output unknown after reset (Icarus)
``make check-ram-enable``           Snapshot RAM enabled only to write a beat
                                    taken or to read while the link is stopped
``make check-farrow-gate``          Lane Farrow clock gates closed outside reset
                                    while the lane does not run
``make check-capture-gate``         Lane capture clock gates open in reset and
                                    closed from the reset's release to the start
``make check-flat-timing``          Setup and hold across both levels, flat,
                                    and 10 ps of hold at FF into the
                                    estimator's RAMs
``make check-converter``            Hold-delay cells on the converter paths at
                                    most 690, converter port slack met from the
                                    port's edge
``make check-flat-clocks``          Insertion at most 595 ps and skew at most
                                    100 ps in each clock, flat, with every
                                    register and macro clock pin
``make check-floorplan``            Keep-outs, pin sides, macro orientation,
                                    routing layers, scan flops
``make scan-sim-lane``, ``-top``    A pattern flushed through every scan chain
==================================  ==============================================

9.3 Mutation survivors
----------------------

Sign-off's mutation check leaves the mutants below alive on the testbench
at both levels. None of them changes a port in a way that the interface
defines, so each is either caught by an own check or cannot be reached.

======================================  ==============================================  ============================
Mutant                                  Reason it survives                              Caught by
======================================  ==============================================  ============================
Farrow clock enable of a lane stuck     Changes power, and ``out_data`` only while      ``make check-farrow-gate``
on (``active`` or ``read_reset`` at 1   ``out_valid`` is low, where it is not defined
in the lane's ``farrow_enable``)
Snapshot RAM chip enable stuck on       Changes power and idle RAM reads only           ``make check-ram-enable``
(``snapshot_read`` at 1)
XI's slew terms (``leaves_range`` at    XI never slews: its target is T_0, and every    none; the same terms are
``FINE_MIN``, ``delay`` from            change of T_0 reaches XI with ``delay_load``    exercised in XQ, YI and YQ
``delay_step``)                         in the same cycle, so XI realigns               by ``delays``
Divider's ``negative`` register         Equivalent: the inverted register also feeds    none needed; 20,000 random
inverted                                its own hold path, so it toggles in every       divisions of the divider
                                        divider cycle, and the count of cycles up to    against the mutant matched
                                        the result is always odd; sign-off's proof
                                        did not finish in time
Lane capture gate enable with           Changes power and the reset rule only: the      ``make check-capture-gate``
``!write_rst_n`` inverted               gate opens in every lane cycle outside reset    (its bad input is this
                                        and closes in reset unless the start is seen.   mutant)
                                        The buffer writes only while the lane runs,
                                        and the capture registers load at the start
                                        edge either way, so every written word is
                                        equal (section 9.4)
======================================  ==============================================  ============================

9.4 Known limits of the bench and the checks
--------------------------------------------

These are weaknesses found by reading the design and its checks. None is
a failing test; each is work for a later release.

* Lane capture gate. In ``dsk_lane_write`` the capture gate's enable is
  ``running | start_seen | !write_rst_n``. With the last term inverted, the
  enable is high in every cycle outside reset, so the 128 capture registers
  and their clock branch toggle in every lane cycle between the write
  side's reset release and the start, where the design holds them. In a
  core or lane reset the gate then stays closed unless the synchronized
  start is already high, against the rule of section 3 that every
  functional clock gate is forced open while its domain is in reset. The
  capture registers have no reset and feed only the buffer's write data,
  which the buffer takes only while the lane runs. ``wr_start`` is a level
  held until reset, so from the start on the enable is high in both
  designs, and the registers load at the edge that starts the lane either
  way: the words in the buffer, ``out_data``, ``out_valid`` and the status
  are unchanged, which is why the bench cannot see the mutant. Scan shift
  forces the gate open in both. ``make check-capture-gate`` binds a
  checker into each lane's write side that fails when the gate is shut in
  reset or open between the reset's release and the synchronized start,
  in the bench runs ``delays`` and ``resets``; the mutant fails it in both
  rules. The checker watches the gate's enable net, not the gate's
  output, and judges only cycles with ``scan_en`` low.
* ``delay_load`` where the clamped target does not move. The interface
  datasheet (section 3.3) states when the top asserts ``delay_load``,
  including the realignment of a lane whose clamped target does not move
  (a change of T_0 at a range end, an override release). The bench still
  accepts a slew or a realignment for an override release, for a change of
  T_0 with or without a move of the clamped target, and for an acquisition
  step, and requires a realignment only for an override that is set or
  changed, and for XI in the ``reference`` run. A design that slewed in
  those cases would pass it.
* Farrow gate check. ``make check-farrow-gate`` watches each lane's
  ``farrow_enable``, the signal that drives its six Farrow clock gates, not
  the enable pin of each gate, so a fault between that signal and one gate
  would pass it. XQ and YQ are never disabled through ``CONTROL`` in a
  bench run; their gates are checked closed before the start and while
  the lane restarts, but not after a ``CONTROL`` disable.

10 Slip interrupt and the patched copy
======================================

The slip interrupt ``hirq`` and its register ``IRQ_ENABLE`` (interface
datasheet, section 6.4) are RTL of the AHB slave and the top that lives in
a patch, ``eco/rtl.patch``, over the shared RTL, with its constraints and
testbench changes in ``eco/constraints.patch`` and ``eco/bench.patch``.
The shared RTL and the locked testbench stay as they are, so the locked
testbench runs unchanged on the shared RTL (configuration
``signoff/dsk_top.toml``). ``make eco-source`` applies the patches, in the
order RTL, constraints, testbench, to a copy of the tree in
``build/eco/src``.

The top is synthesized and laid out from that copy like any other source:
the flow's top stages take the copy's RTL and functional SDC, and
``flow/scripts/top_pins.tcl`` places ``hirq`` after ``hresp`` on the north
edge. Its registers follow the block's rules: ``IRQ_ENABLE`` has a clock
gate forced open during the AHB reset with its SE pin on the scan enable,
and the five new flops are scan flops of chain 18, the ``hclk`` chain. The
interrupt register's next state takes the ``hresetn`` input as it is
sampled, beside ``ahb_reset``, so that ``hirq`` is low after the first edge
that samples the reset. The top is signed off as ``dsk_top_irq``
(``signoff/dsk_top_irq.toml``) with the locked limits of ``dsk_top`` and the
copy's design, bench and constraints, and the project's checks and scan
simulations run inside the copy.

Release 1.2 placed the same logic as a functional ECO of 50 cells on
release 1.1's routed top (``flow/scripts/top_irq_eco.tcl``, the targets
``top-irq-eco`` and ``top-irq-signoff`` of ``mk/eco_top.mk``, and the
configurations ``dsk_top_eco`` and ``dsk_lane_eco`` with their
``[frozen]`` tables). They run at commit 46963ee and are not part of the
build, because the top of release 1.3 is laid out again.
