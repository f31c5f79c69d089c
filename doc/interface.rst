.. ==========================================================================
.. interface.rst
.. Ports, registers and behaviour seen at the block boundary
.. ==========================================================================

=====================================
DSK Skew Aligner Interface Datasheet
=====================================

1 Overview
==========

The aligner ``dsk_top`` receives four converter tributaries (XI, XQ, YI, YQ,
tributary index t = 0 to 3) on their own lane clocks and delivers them on
``core_clk`` with a programmable delay each, so that the four output streams
are time aligned. The delays are steered by a skew estimator that reads the
equalizer's tap magnitudes, and are controlled and observed over AHB-Lite.
Everything needed to verify the block from its ports is given here. The
internal structure is in the DSK Skew Aligner Specification.

Every value in this document is given once. A number that is a parameter of
the RTL has its parameter name in parentheses.

This datasheet describes release 1.2. Release 1.2 adds the slip interrupt
``hirq`` and its register ``IRQ_ENABLE`` (section 6.4) and reads a new
``ID``. Release 1.1 has neither, reads ``ID`` as 0x44534B01 and answers
0x01C with ERROR. Everything else is the same in both releases.

2 Top ports
===========

2.1 Port list
-------------

The table lists every port of ``dsk_top``. Tributary t uses ``adc<t>_data``,
``lane_clk<t>`` and ``lane_rst_n<t>``.

=========================  =====  =====  ==========  =============================================
Port                       Dir    Width  Clock       Function
=========================  =====  =====  ==========  =============================================
``lane_clk0`` to ``3``     in     1      own         Lane clock of tributary t, 1.125 GHz
``lane_rst_n0`` to ``3``   in     1      async       Lane reset of tributary t, active low
``adc0_data`` to ``3``     in     128    lane t      Sample word, sample i in bits 8i+7 to 8i
``adc0_valid`` to ``3``    in     1      lane t      The word on ``adc<t>_data`` is valid
``core_clk``               in     1      own         Core clock, 1.125 GHz
``core_rst_n``             in     1      core_clk    Core reset, active low, synchronous
``out_data``               out    512    core_clk    Tributary t in bits 128t+127 to 128t
``out_valid``              out    4      core_clk    Bit t: the word of tributary t is valid
``tap_data``               in     64     core_clk    Tap magnitudes, tributary t in 16t+15 to 16t
``tap_valid``              in     1      core_clk    A beat is offered
``tap_last``               in     1      core_clk    The beat is the last of a snapshot
``tap_ready``              out    1      core_clk    The aligner takes the beat
``hclk``                   in     1      own         AHB clock, 250 MHz
``hresetn``                in     1      hclk        AHB reset, active low, synchronous
``hsel``                   in     1      hclk        AHB-Lite slave select
``haddr``                  in     12     hclk        Byte address
``htrans``                 in     2      hclk        Transfer type
``hwrite``                 in     1      hclk        Write
``hsize``                  in     3      hclk        Transfer size
``hwdata``                 in     32     hclk        Write data
``hready``                 in     1      hclk        Previous transfer has ended
``hreadyout``              out    1      hclk        This slave's data phase ends
``hrdata``                 out    32     hclk        Read data
``hresp``                  out    1      hclk        0 OKAY, 1 ERROR
``hirq``                   out    1      hclk        Slip interrupt, active high (section 6.4)
``scan_en``                in     1      all         Scan shift enable, 0 in functional mode
``test_mode``              in     1      all         Test mode, 0 in functional mode
``scan_in``                in     20     all         Scan chain inputs
``scan_out``               out    20     all         Scan chain outputs
=========================  =====  =====  ==========  =============================================

Samples are 8-bit two's complement. Within a word, sample 0 is the earliest
in time and sample 15 the latest. Tap magnitudes are 16-bit unsigned.

2.2 Scan chains
---------------

Chain c of lane t uses ``scan_in[4t+c]`` and ``scan_out[4t+c]``, with c = 0
on the lane clock and c = 1 to 3 on ``core_clk``. Chains 16 and 17 are the
top's ``core_clk`` chains, chain 18 is the ``hclk`` chain and chain 19 is a
second top ``core_clk`` chain. In functional mode ``scan_en`` and
``test_mode`` are held at 0. Each chain is stitched in the layout, in order
of location, and every stage inverts (the scan flop has only an inverted
output), so the bit shifted in at ``scan_in`` leaves ``scan_out`` after n
shifts as its complement when the chain length n is odd. The table lists
the chains.

=========================  ==========  ===========
Chain                      Clock       Flops
=========================  ==========  ===========
4t (lane t)                lane t      212
4t+1 to 4t+3 (lane t)      core_clk    1,910 to 1,911 each
16, 17, 19                 core_clk    1,125 each
18                         hclk        439 (434 in release 1.1)
=========================  ==========  ===========

The lengths are those of the placed layout and follow each stitch.

3 Data path
===========

3.1 Converter input
-------------------

A word is taken from ``adc<t>_data`` at every rising edge of ``lane_clk<t>``.
``adc<t>_valid`` marks it. The lane writes one buffer word in every lane
cycle once it has started, whether the word is valid or not, so that a gap in
``adc<t>_valid`` never shifts the tributary in time. A word taken with
``adc<t>_valid`` low is marked invalid, and the mark follows it to the output
(section 3.4).

3.2 Delay
---------

Each tributary has a delay value D of 16 bits, with 10 integer bits and 6
fraction bits, in units of 1/64 sample. Write d = D[15:6] and mu = D[5:0].
Let x[k] be the tributary's input samples, numbered by the lane's buffer
write count w and sample index i as k = 16w + i. The output sample
y[n] of the output word with read count R (n = 16R + j, j = 0 to 15) is
the Farrow interpolation of x at position n - d - mu/64, computed exactly as
follows with a = n - d.

The sub-filter outputs v0 to v3 are integers in units of 1/64:

.. math::

   v_m = \sum_{k=0}^{3} C_m[k] \; x[a + 1 - k]

The coefficient table C, in units of 1/64, is the following (``FARROW_TAPS``
= 4). Every coefficient has at most two signed power-of-two terms.

======  ===========  ===========  ===========  ===========
Row     x[a+1]       x[a]         x[a-1]       x[a-2]
======  ===========  ===========  ===========  ===========
C0      0            64           0            0
C1      -20          -32          64           -12
C2      32           -64          32           0
C3      -12          32           -32          12
======  ===========  ===========  ===========  ===========

Horner evaluation in the 6-bit fraction then gives, with floor division,

.. math::

   h_3 = v_3, \quad h_m = v_m + \left\lfloor \frac{h_{m+1} \cdot \mu}{64} \right\rfloor \; (m = 2, 1, 0)

and the output sample is the rounded and saturated value

.. math::

   y[n] = \mathrm{sat}_{[-128,127]}\left( \left\lfloor \frac{h_0 + 32}{64} \right\rfloor \right)

With mu = 0 the output equals x[a] exactly. The delay of one word applies to
all its 16 samples.

3.3 Delay range and update rule
-------------------------------

The integer delay d is split into a coarse part c in whole words, which
offsets the buffer read address, and a fine part f = d - 16c in samples,
which places the window in a four-word delay buffer. The lane accepts
delays in the range below. A target outside it is clamped to the nearest
end.

==================  ===========================  ===========================
Quantity            Value                        Remark
==================  ===========================  ===========================
Fine range          1 to 46 samples              f, for ``FARROW_TAPS`` = 4
Coarse range        0 to 47 words                c
Delay range D       64 to 51,072                 1.0 to 798.0 samples
Reset delay         24,576 (0x6000)              384 samples, ``BASE_DELAY``
==================  ===========================  ===========================

The lane receives a delay target. The delay in force (the active delay)
follows it as follows.

* Slewing. In every word the active delay moves one step of 1/64 sample
  toward the target, or stays if it equals the target. A fraction wrap
  carries into d in the same word, so the window moves by one sample and no
  sample is dropped or repeated.
* Realignment. The lane realigns when ``delay_load`` is asserted, when the
  next slew step would take f out of the fine range, when it is re-enabled,
  and when it starts or restarts. The active delay then takes the (clamped)
  target at once, c = min(47, max(0, floor(d/16) - 1)) and f = d - 16c.
  Realignments are counted in status (``LANE_t``).

The top asserts ``delay_load`` to lane t for one ``core_clk`` cycle, in the
cycle in which that lane's new ``delay_target`` arrives, on each of these
events and on no other:

* a committed change of T_0 (section 4.3), to XI and to each of XQ, YI and
  YQ that is not under override; a ``COMMIT`` that leaves T_0 as it was
  loads no lane;
* a committed override of lane t that is set, released, or changed in its
  delay while it stays set;
* an acquisition step of lane t (section 4.3).

The load does not depend on whether the clamped target moves. A lane whose
target stays at an end of the delay range when T_0 changes, and a lane whose
override is released (its target does not move, section 4.4), realign all
the same, with three invalid output words and a count in ``LANE_t``.
Tracking updates move the target without ``delay_load``, and the lane
slews.

3.4 Output
----------

Each tributary delivers one 128-bit word in every ``core_clk`` cycle while it
runs. ``out_valid[t]`` is high for a word when all four words in the lane's
delay buffer at the time the word was formed are valid. A word is invalid
when it was taken with ``adc<t>_valid`` low, and when it was in the delay
buffer before a realignment took effect. So an invalid converter word clears
``out_valid[t]`` for exactly four consecutive output words, and a
realignment clears it for exactly three. Before the start (section 5.1),
while a lane is disabled (``CONTROL``), while its lane is restarting and
while the block is in reset, ``out_valid[t]`` is low and ``out_data`` is not
defined.

The latency from the buffer read of the newest word in the delay buffer to
the ``out_data`` register is 12 ``core_clk`` cycles, counting the cycle that
begins at the read edge as the first, so the ``out_data`` register is loaded
at the 11th edge after the read edge. It is the same on every tributary and
for every delay. The pipeline is listed in the specification.
The delay buffer's words and the buffer occupancy are part of the delay, not
of the latency.

All four tributaries read their buffers with one common read count, so with
equal delays a word that arrives at the four lanes within one lane cycle
leaves on all four in the same ``core_clk`` cycle, within one word. The
estimator removes the remaining skew.

4 Tap link and skew estimator
=============================

4.1 Tap link
------------

A beat is transferred at a rising edge of ``core_clk`` where ``tap_valid``
and ``tap_ready`` are both high. A snapshot is 128 beats, tap index 0 to
127 in order, and ``tap_last`` is high on beat 127 alone. A ``tap_last`` on
another beat, or a beat 127 without it, is a framing error. The snapshot is
then discarded, the framing error counter counts, and the next beat after
the one that carried ``tap_last`` is tap 0 of a new snapshot.

After the beat that completes a snapshot, ``tap_ready`` is low in the next
cycle. It rises again once the estimator has read the snapshot into its
profile, which takes at most 400 cycles when no other pass is running. While
the estimator is disabled, ``tap_ready`` stays high and snapshots are
counted and discarded.

4.2 Lag sign
------------

The equalizer compensates a tributary that arrives late by using earlier
taps. A tributary whose output lags XI's by e samples therefore shows a
tap-magnitude profile displaced by e taps toward lower tap index,
P_t[i] = P_0[i + e]. The correlation lag that matches it is L = -e, and the
estimator corrects the tributary's delay by +L samples.

4.3 Estimator
-------------

Each complete snapshot S (S_t[i] for tributary t and tap i) is processed by
one pass. The pass works on a running profile P of the same shape. The
arithmetic is exact as follows.

* Profile update. P_t[i] = P_t[i] + floor((S_t[i] - P_t[i] + 2^(k-1)) / 2^k)
  for k from 1 to 15, and P_t[i] = S_t[i] for k = 0 or in a reload pass.
* Acquisition. For each lag L from -span to +span, and t = 1 to 3,
  R_t(L) = sum over i of P_0[i] P_t[i+L], for the i where both indices lie in
  0 to 127. L*_t is the first maximum in order of rising L. Each tributary
  whose L*_t is not 0 takes a step: I_t, and so C_t, grows by 64 L*_t. Where
  E is 0 (no XI profile) no step is taken.
* Tracking. D_t = sum over i of P_0[i] (P_t[i+1] - P_t[i-1]), with terms
  outside 0 to 127 taken as 0, and E = sum over i of P_0[i]^2. The error is
  eps_t = floor(4096 D_t / E), limited to -4096 to 4095, and 0 where E is 0.
  The integrator takes I_t = I_t + floor((ki eps_t + 128) / 256) and the
  proportional term is p_t = floor((kp eps_t + 128) / 256), both rounded to
  nearest so that the loop settles on either side alike. C_t = I_t + p_t.
* Acquisition steps add to I_t. C_t and I_t are 18-bit two's complement and
  saturate.

The target of tributary t is T_0 + C_t, where T_0 is XI's delay
(``BASE_DELAY``, or ``OVERRIDE_0`` where enabled), clamped to the delay
range. C_0 is always 0.

A pass starts 3 cycles after the beat that completes its snapshot when the
estimator is idle and not waiting. From the cycle in which it starts to
read the snapshot, its result reaches C_t after 527 + 526s - 2s^2
``core_clk`` cycles in an acquisition pass of span s (18,367 at s = 40,
25,727 at s = 63). In a tracking pass with E above 0 it reaches C_t after
1,182 + 2n cycles, n being the number of tributaries whose D_t is
negative, less 36 for each whose \|D_t\| is at least E (its eps_t
limited), and after 1,059 cycles where E is 0, since it then skips the
divisions. The delay targets take it two cycles later, and
``CORRECTION_t`` and ``LAG_t`` within the 9 ``hclk`` cycles of section
6.2.

4.4 Estimator sequence
----------------------

After a core reset, after any lane restart and when the estimator is
enabled, the estimator is in acquisition and waits as after a step. A
committed ``ESTIMATOR.acquire`` makes the next pass an acquisition pass,
without a wait. A step is an acquisition
step, a change of T_0, an override that is set, changed or released, or a
realignment that a lane made of its own accord. After each step, and after
the core reset, the estimator waits: it discards ``wait`` complete snapshots
that began after the step. The next snapshot after the wait is a reload
pass (P = S), and the estimator then acts on it in the same pass. Each later
pass updates the profile and acts. An acquisition pass that takes any step
is followed by tracking; one that finds every lag 0 goes straight to
tracking. A tributary under override keeps its correction unchanged while
the override is on. On release, I_t is set to the override delay as
written, not clamped, minus T_0, and p_t to 0, so that the target does not
move.

5 Start, resets and clocks
==========================

5.1 Start
---------

After the core reset ends, the lanes' write sides wait. Once every enabled
lane has seen ``adc<t>_valid`` high, one common start event is sent to all
four lanes through equal pipelines, and every lane starts writing at buffer
address 0 on the edge at which the event arrives in its lane clock domain.
When every enabled lane's write count, as seen on ``core_clk``, has reached
the start depth of 8 words, the common read count starts, and the lanes
realign to their targets. The first valid output words follow within
c + 38 ``core_clk`` cycles of the edge at which the last enabled lane takes
its first valid converter word, c being the coarse delay of section 3.3.
For c of 3 or more they follow at c + 35 cycles, because a start reads c
words that were never written before its window fills.

5.2 Resets
----------

``core_rst_n`` is synchronous to ``core_clk`` and is sampled at its rising
edge. The block is in core reset from the edge at which ``core_rst_n`` is
sampled low until the edge at which it is sampled high. ``hresetn`` is
synchronous to ``hclk`` in the same way. ``lane_rst_n<t>`` is asynchronous.
A reset of each domain alone does the following.

=====================  =====================================================
Reset                  Effect
=====================  =====================================================
Core reset             Every ``core_clk`` register and every lane's buffer
                       restart. ``tap_ready`` and ``out_valid`` are low from
                       the first sampled low edge until the start. The
                       snapshot in progress is discarded. The settings in
                       the core take their reset values, and when the reset
                       ends exactly one transfer of the AHB shadows follows,
                       so that the core runs on the values that AHB reads
                       back. Status counters clear. The start of section 5.1
                       follows.
Lane reset of lane t   Lane t's write side stops and its read side stops
                       within three ``core_clk`` cycles, and
                       ``out_valid[t]`` is low from the fifth ``core_clk``
                       edge after the assertion. A pulse of any width has
                       the full effect. The common read count keeps
                       running. When ``lane_rst_n<t>`` rises,
                       the write side restarts with its write count set from
                       the read count it sees, so that arrival time maps to
                       the same buffer address as in the other lanes within
                       two words. The first word written is the one taken
                       at the 7th lane clock edge after the release, or
                       the 8th where the release meets an edge. The read
                       side rejoins once the restarted write count is seen
                       on ``core_clk``. The lane then realigns, and the
                       estimator goes into acquisition. Other lanes are
                       not affected.
AHB reset              The AHB shadows and the ``hclk`` status copies take
                       their reset values, and when the reset ends exactly
                       one transfer of the shadows to the core follows. The
                       core keeps running on its values until then. The
                       transfer starts at the 16th ``hclk`` edge after the
                       edge at which ``hresetn`` is first sampled high. A
                       settings write or ``COMMIT`` whose data phase ends
                       before that edge is carried by it, and a later one
                       waits for it as in section 6.1. ``hreadyout`` is
                       high from the first edge at which ``hresetn`` is
                       sampled low, and no ERROR response starts at that
                       edge.
                       ``hirq`` is low from the first edge at which
                       ``hresetn`` is sampled low, ``IRQ_ENABLE`` is 0 from
                       the next edge, and after the reset ``hirq`` stays low
                       until a slip flag is enabled.
=====================  =====================================================

The interrupt register is on ``hclk``, so only the AHB reset resets it. A
core reset clears the slip flags, and the status copies read 0 while the
core is in reset, so ``hirq`` falls within 10 ``hclk`` cycles of the core
reset's first edge and ``IRQ_ENABLE`` keeps its value. A lane reset changes
neither ``IRQ_ENABLE`` nor the slip flags. A flag that was set before the
lane reset stays set, and ``hirq`` with it, until it is cleared. Neither
reset sets a slip flag by itself: after a core reset the lanes start at
the start depth of section 5.1, and a lane that restarts takes its write
count from the read count, within two words of the other lanes and inside
the elastic margin of plus and minus 4 words.

A port accepts no transfer while the logic behind it is in reset. A beat
offered on the edge at which ``core_rst_n`` is first sampled low is taken
and discarded with the snapshot. The first AHB transfer whose address phase
is sampled on the first edge after ``hresetn`` is sampled high is served.

5.3 Clocks
----------

All clocks are mutually asynchronous. ``core_clk`` and ``lane_clk0`` to
``lane_clk3`` run at 1.125 GHz (0.889 ns), and ``hclk`` at 250 MHz. The lane
clocks may drift in phase against ``core_clk``. The elastic margin is plus
and minus 4 words of the occupancy taken at the start; a lane whose
occupancy leaves it sets its slip flag.

Each lane clock must keep a duty cycle of 45% to 55% at its port, in both
modes, so that each phase lasts at least 400 ps at 0.889 ns. A lane takes
the converter word on the rising edge and writes it into its buffer on the
falling edge, so the high phase carries the write's setup and the low
phase its hold. The tightest of these checks is the write's setup at SS.
At a duty cycle of 45% it keeps 46.5 ps on the routed lane of run R16
timed alone (68.7 ps flat in the top of run T16e), and it reaches zero at
39.8%. Every other check that depends on the duty cycle keeps more than
180 ps at either end of the range (DSK Skew Aligner Integration
Datasheet, section 3.1).

6 AHB-Lite slave
================

6.1 Transfers
-------------

The slave serves 32-bit (``hsize`` = 2) aligned transfers. A transfer is
taken when ``hsel``, ``hready`` and ``htrans[1]`` are high at an edge. Reads
have no wait state. Writes have no wait state, except a write to a settings
register while a settings transfer is in flight, whose data phase is
extended until the transfer has ended, so that the shadows are stable while
they cross. A transfer is in flight from the cycle in which it starts, so a
settings write or ``COMMIT`` whose data phase follows a ``COMMIT``'s without
an idle cycle waits too. An ERROR response (two cycles, ``hreadyout`` low in the first)
is given for an address that is not in the map, a write to a read-only
register, a size other than 32 bits, and an address that is not word
aligned. A transfer that gets ERROR changes nothing.

6.2 Settings transfer
---------------------

Settings registers are written to shadows on ``hclk``. A write of 1 to
``COMMIT`` bit 0 starts a transfer. The core then takes every shadow in one
``core_clk`` cycle, and ``COMMIT`` bit 0 reads 1 until the core's
acknowledge has returned. A second ``COMMIT`` while a transfer is in flight
waits like any settings write, so two ``COMMIT`` writes give two transfers.
The transfer starts at the ``hclk`` edge after the one that ends the
``COMMIT``'s data phase, and the core takes the shadows at the third
``core_clk`` edge after the request reaches it, 5.8 to 7.5 ns after the
data phase ends. Status registers are copies on ``hclk`` that the core
refreshes continuously through a second handshake, each a set of values from
one ``core_clk`` cycle. A status change reaches the ``hclk`` copies within 9
``hclk`` cycles.

6.3 Register map
----------------

The table lists the registers. Offsets are byte offsets on ``haddr``.
Settings registers (S) cross at a commit. Read-only registers (RO) show
core status.

======  ================  ====  ============  ==========================================================
Offset  Name              Type  Reset         Fields
======  ================  ====  ============  ==========================================================
0x000   ``ID``            RO    0x44534B02    Block identifier (0x44534B01 in releases 1.0 and 1.1)
0x004   ``CONTROL``       S     0x000000F1    [0] enable, [7:4] lane_enable (bit 4 + t)
0x008   ``COMMIT``        RW    0x00000000    [0] write 1: transfer, read: in flight; [31:16] transfers
                                              completed since the AHB reset, the transfers that follow
                                              each reset included
0x00C   ``CLEAR``         S     0x00000000    [3:0] clear slip flag t, [4] clear counters. Applied once,
                                              then cleared by the transfer
0x010   ``BASE_DELAY``    S     0x00006000    [15:0] XI's delay
0x014   ``LOOP_GAIN``     S     0x00000408    [7:0] kp, [15:8] ki
0x018   ``ESTIMATOR``     S     0x00300211    [0] enable, [1] acquire (applied once, then cleared),
                                              [7:4] k, [11:8] wait, [21:16] span (40 to 63)
0x01C   ``IRQ_ENABLE``    RW    0x00000000    [3:0] bit t enables the slip flag of tributary t on
                                              ``hirq``. Takes effect at once, without a commit
0x020   ``OVERRIDE_0``    S     0x00000000    [15:0] delay, [31] enable; 0x024, 0x028, 0x02C for t = 1 to 3
0x040   ``STATUS``        RO    0x00000000    [3:0] read side of lane t running, also while its
                                              ``lane_enable`` is 0, when its slip flag also follows its
                                              occupancy; [7:4] slip flag t (sticky), [8] read count
                                              running, [10:9] estimator state
0x044   ``SNAPSHOTS``     RO    0x00000000    [15:0] complete snapshots received, those discarded
                                              included; a snapshot with a framing error counts only in
                                              [23:16] framing errors
0x050   ``LANE_0``        RO    0x00000000    [15:0] target in force, [23:16] realignments, [29:24]
                                              occupancy; 0x054, 0x058, 0x05C for t = 1 to 3
0x060   ``CORRECTION_0``  RO    0x00000000    [17:0] C_t; 0x064, 0x068, 0x06C for t = 1 to 3
0x070   ``LAG_0``         RO    0x00000000    [7:0] last L*_t, [28:16] last eps_t, written by every pass,
                                              also while tributary t is under override; 0x074 to 0x07C
======  ================  ====  ============  ==========================================================

The estimator state reads 0 disabled, 1 acquisition, 2 waiting (while
snapshots are discarded) and 3 tracking. A span below 40 acts as 40. Counters saturate. Reading a
settings register returns its shadow. ``CONTROL.enable`` low stops the read
count and clears every ``out_valid`` bit; setting it again starts the block
as in section 5.1. Unused bits of every register read 0 and ignore writes.

6.4 Slip interrupt
------------------

``hirq`` is a level, driven by a register on ``hclk``. It is high while a
slip flag of ``STATUS`` [7:4] is set and its bit of ``IRQ_ENABLE`` is set.
Both are registers on ``hclk``, and ``hirq`` follows them one cycle later.
A write to ``IRQ_ENABLE`` is never held by a settings transfer, and takes
effect at the end of its data phase. Firmware clears the interrupt by
writing the flag's bit to ``CLEAR`` followed by a ``COMMIT``, or by
disabling the flag. The table gives the latency of each transition, counted
in ``hclk`` edges after the edge named in the first column.

=============================================  =========================  =======
Event, at edge e                               Transition                 Latency
=============================================  =========================  =======
``STATUS`` copy takes an enabled flag as set   ``hirq`` rises             1
``STATUS`` copy takes the flag as clear        ``hirq`` falls, unless     1
                                               another enabled flag is
                                               set
Data phase of a write to ``IRQ_ENABLE`` ends   ``hirq`` follows the new   1
                                               enables
``hresetn`` first sampled low                  ``hirq`` falls             0
=============================================  =========================  =======

The AHB reset wins over the other events: ``hirq`` is low after every
edge at which ``hresetn`` is sampled low, even when the ``STATUS`` copy
took an enabled flag one edge earlier.

The slip flags are set and cleared in the core and reach the ``STATUS``
copy by the status handshake of section 6.2. With ``core_clk`` at 1.125
GHz and ``hclk`` at 250 MHz, a flag set in the core reaches the copy within
9 ``hclk`` cycles, so ``hirq`` rises at most 10 cycles after the slip. After
a write of the flag's bit to ``CLEAR`` and a ``COMMIT``, ``hirq`` falls at
most 12 ``hclk`` cycles after the data phase of the ``COMMIT`` ends, unless
the lane is still outside the margin (section 8). ``COMMIT`` bit 0 reads 0
before that, after the 4th ``hclk`` edge that follows the end of the data
phase, or the 5th where the crossings take their longest, because the core
acknowledges the transfer before the cleared flag has crossed back. Firmware that must see
``hirq`` low before it returns from its handler waits for the flag to read
0 in ``STATUS``, or for ``hirq`` to fall.

7 Lane partition ports
======================

The lane partition ``dsk_lane`` is placed four times (``u_lane_xi``,
``u_lane_xq``, ``u_lane_yi``, ``u_lane_yq``). Its ports are the following.

=====================  =====  =====  ==========  ====================================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ====================================================
``lane_clk``           in     1      own         Lane clock
``lane_rst_n``         in     1      async       Lane reset, active low
``adc_data``           in     128    lane_clk    Sample word
``adc_valid``          in     1      lane_clk    Word valid
``core_clk``           in     1      own         Core clock
``core_rst_n``         in     1      core_clk    Core reset from the top, registered there
``wr_start``           in     1      core_clk    Common start event, a level held until reset
``rd_count``           in     7      core_clk    Common read count (6 address bits and a wrap bit)
``rd_run``             in     1      core_clk    The read count is running
``delay_target``       in     16     core_clk    Target delay
``delay_load``         in     1      core_clk    Realign to the target in this word
``lane_enable``        in     1      core_clk    Lane output enabled
``out_data``           out    128    core_clk    Output word
``out_valid``          out    1      core_clk    Output word valid
``lane_status``        out    16     core_clk    [0] seen, [1] depth reached, [2] slip, [3] realign,
                                                 [4] running, [5] restarting, [15:8] occupancy
``scan_en``            in     1      all         Scan enable
``test_mode``          in     1      all         Test mode
``scan_in``            in     4      all         Chain 0 on the lane clock, 1 to 3 on the core clock
``scan_out``           out    4      all         Chain outputs
=====================  =====  =====  ==========  ====================================================

``lane_status[3]`` is high for one cycle when a realignment takes effect.
``lane_status[2]`` is high while the occupancy is outside the elastic
margin. The other bits are levels.

8 Where requests meet
=====================

Two requests can meet on one register, delay, counter or pass. The table
gives the outcome of each such case and the testbench run that shows it
(``+test=`` of the top-level testbench, or of its AHB or crossing bench
where named). A case marked none is shown by no run. Transfers and resets
come first, then the tap link, the estimator and the lanes.

===============================================  ======================================================  ========================
Case                                             Outcome                                                 Run
===============================================  ======================================================  ========================
Settings write during a transfer                 The write waits until the transfer has ended            ``ahb``
``COMMIT`` during a transfer                     Waits, then starts a second transfer                    ``ahb``
Pulse field written as its transfer ends         A write to ``CLEAR`` or ``ESTIMATOR`` waits for the     ``edges``
                                                 acknowledge, which clears the pulse fields, and lands
                                                 after it. Its bits are applied once, by the next
                                                 transfer
Settings write or ``COMMIT`` right behind a      Waits until the transfer has ended, also with no idle   AHB bench
``COMMIT``                                       cycle between the two. Two ``COMMIT`` writes give two   ``commit_commit``,
                                                 transfers                                               ``commit_base``,
                                                                                                         ``commit_clear``
``COMMIT`` taken as a held ``COMMIT`` ends       Held in turn, then starts its own transfer              AHB bench
                                                                                                         ``commit_late``
``COMMIT`` of gains, T_0 or an override as a     Decided by the edge at which the core takes the         none
pass ends                                        transfer (section 6.2). Taken before the pass applies
                                                 its result, it acts as during the pass (rows below),
                                                 taken later as after it. Within the take window either
                                                 may occur
Write to a read-only register                    ERROR, and nothing changes                              ``ahb``
AHB reset during a transfer                      The transfer completes in the core or not at all. The   ``edges``
                                                 transfer after the reset brings the core to the
                                                 shadows' reset values
Core reset during a transfer                     The core takes its reset values, then the shadows by    ``edges``
                                                 the transfer of section 5.2
AHB reset as a write is held or an ERROR begins  ``hreadyout`` is high from the first edge that samples  AHB bench
                                                 ``hresetn`` low, and no ERROR starts at that edge       ``reset_held``,
                                                                                                         ``reset_error``
AHB reset while a pass runs                      The pass runs to its end and applies its result. The    none
                                                 core keeps its settings until the transfer after the
                                                 reset
Core reset of one sampled edge                   A full restart from the start depth of section 5.1      crossing bench
                                                                                                         ``core_edge``
``CONTROL.enable`` cleared while a pass runs     The pass runs to its end and applies its result.        none
                                                 Setting the enable again starts the block as in
                                                 section 5.1, and the estimator acquires after its wait
``CONTROL.enable`` cleared and ``lane_enable``   Lane t counts one realignment                           none
t set by one ``COMMIT``
Beat as ``core_rst_n`` is first sampled low      Taken, and discarded with its snapshot                  ``edges``
Beat waiting as ``core_rst_n`` first reads high  Not taken. ``tap_ready`` stays low until the start of   ``edges``
                                                 section 5.1, and the snapshot is then taken whole
Beat as ``hresetn`` falls or rises               Taken. The AHB reset does not reach the link            ``edges``
Snapshot RAM, link and pass                      Never in one cycle, because the link is stopped while   ``taplink``
                                                 the pass reads the snapshot. The profile RAM is used
                                                 by the pass alone
Override set during a pass                       The pass leaves that tributary's correction as it was,  ``collide``
                                                 and the lane realigns to the override
Override released during a pass                  The release sets I_t as in section 4.4, and the pass    ``collide``
                                                 then adds its update to it
Override set while the loop slews that delay     The realignment to the override wins and ends the slew  ``collide``
Override released with a change of T_0           I_t takes the override delay less the new T_0, so the   ``collide``
                                                 target does not move
Change of T_0 during a pass                      The pass ends and applies its result, and the           none
                                                 estimator then waits as after a step
``ESTIMATOR.wait`` changed while the estimator   The wait in progress keeps its count, and the new       none
waits                                            value applies from the next step
Snapshot whose first or last beat meets a step   It counts toward the wait if the step reaches the       none
or the end of a pass                             estimator before the 2nd ``core_clk`` edge after the
                                                 one that takes its first beat, and no step reaches it
                                                 from then until the snapshot is discarded, at the 3rd
                                                 edge after its last beat or at the end of a pass that
                                                 runs then. A committed step reaches the estimator 3
                                                 edges after the core takes the transfer, and a lane
                                                 restart from the 4th edge after ``lane_rst_n<t>``
                                                 falls until the lane rejoins. A pass's own acquisition
                                                 step reaches it as the pass ends. A lane's own
                                                 realignment reaches it at the 3rd edge after the one
                                                 at which ``tap_ready`` rises at a start after a core
                                                 reset, so that a beat waiting then begins a snapshot
                                                 that does not count, except where the transfer after
                                                 the core reset loads every enabled lane: its load can
                                                 then come within 7 cycles before that realignment
                                                 (specification, section 5.2), and either outcome may
                                                 occur. At a start by ``CONTROL.enable``, where
                                                 ``tap_ready`` stays high, it comes when the lanes'
                                                 crossings allow, after the core takes the transfer and
                                                 at least 14 edges before each lane's first valid word,
                                                 and either outcome may occur. A re-enable by
                                                 ``lane_enable`` reaches it 2 edges after the core
                                                 takes the transfer, 14 edges before lane t's first
                                                 valid word, and an exit from the fine range 11 edges
                                                 before the edge that brings the first of the three
                                                 invalid ``out_valid[t]`` words that it causes. Within
                                                 the take window of a committed step either outcome may
                                                 occur
Snapshot completed while ``CONTROL.enable`` is   Counted, and passed by the estimator as at any other    none
low                                              time
``LOOP_GAIN`` change during a tracking pass      The pass uses the gains in force when it loads them at  ``collide``
                                                 its end. kp is loaded 8 cycles before ki, so a change
                                                 that lands between the two gives one pass with the old
                                                 kp and the new ki
``ESTIMATOR.acquire`` during a pass              The pass ends as it began. The next pass acquires,      ``collide``
                                                 without a wait
Estimator disabled during a pass                 The pass ends with no result                            ``collide``
Lane restart during a pass                       The pass ends and applies its result, to the            ``collide``
                                                 restarting lane too. The estimator then acquires after
                                                 its wait (section 4.4)
Snapshot completed while a lane restarts         Counted and discarded. ``tap_ready`` rises again        ``collide``
                                                 within 8 cycles
Lane reset while a snapshot waits to be read     The snapshot is discarded and does not count toward     none
                                                 the wait
Lane reset shorter than a ``core_clk`` cycle     The full effect of a lane reset: the lane restarts,     crossing bench
                                                 realigns once and the estimator acquires                ``lane_pulse``
Lane released at any read count                  Rejoins within two words of the other lanes, and sets   crossing bench
                                                 no slip flag                                            ``restart_slip``
Resets of two lanes that overlap                 Each lane restarts as if alone and counts one           none
                                                 realignment. The estimator's wait begins when the
                                                 later lane rejoins
Fine range left while slewing                    Realignment to the target                               ``delays``
Counters cleared with a realignment              When one transfer clears the counters and causes a      ``edges``
                                                 realignment, the counters clear first and the
                                                 realignment is counted
Realignments of several lanes in one cycle       Each is counted                                         ``edges``
Slip flag cleared while its lane slips           The flag stays set while the lane is outside the        ``drift``
                                                 margin
``IRQ_ENABLE`` written as a flag changes         ``hirq`` takes both one cycle later                     ``irq``
``IRQ_ENABLE`` written during a transfer         Not held. The write takes effect at once                ``irq``
===============================================  ======================================================  ========================
