.. ==========================================================================
.. integration.rst
.. Placement, clocks, budgets and views for chip integration
.. ==========================================================================

======================================
DSK Skew Aligner Integration Datasheet
======================================

1 Block
=======

The aligner is delivered as one hard block, ``dsk_top``, which holds four
placements of the lane partition ``dsk_lane`` (``u_lane_xi``,
``u_lane_xq``, ``u_lane_yi``, ``u_lane_yq``) beside its own logic and its
two 128 x 64 RAMs. The chip places ``dsk_top`` from its GDS. The lane
partition comes with views of its own (abstract, netlist, Liberty,
constraints and parasitics), so that chip timing can take the lanes either
by their views or flat. The behaviour at the ports is given in the DSK
Skew Aligner Interface Datasheet, and the structure and margins in the DSK
Skew Aligner Specification.

The lane is signed off by run R7. The top's closing run T6w, built on
the lane views that carry the SDC's derates, passes every sign-off check
but the static IR drop, which sign-off takes with each lane's current at
one point (section 9). Sections 3.2 and 9 give its figures; the other
tables still give those of earlier runs, each beside the run that made
it. The pins of the lanes' lane clock chains moved
after T2 (sections 2.2 and 2.3). The corners are those of ASAP7: SS at
0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C.

2 Placement
===========

2.1 Outline and layers
----------------------

The pin sides below hold for the block placed in orientation R0, with the
converters to the west, the equalizer and the core clock to the east, and
the host bus and the scan ports to the north. No chip signal may cross the
block, which routes its signals on M2 to M7 and carries supply straps on
M7, M8 and M9 across its whole outline. The table gives the outline and
the layers.

==============================  =========================================  =====
Quantity                        Value                                      Run
==============================  =========================================  =====
Top outline                     274.752 x 288.9 um (79,375.9 um2)          T2
Lane outline                    230.58 x 65.07 um (15,003.8 um2)           R3
Lane origins, R0                x 4.128 um, y 221.696 (XI), 148.544        T2
                                (XQ), 75.392 (YI) and 2.176 um (YQ)
RAM origins, 16.72 x 21.6 um    x 257.492 um, y 145.536 (profile RAM)      T2
                                and 121.776 um (snapshot RAM)
Top signal routing              M2 to M7                                   T2
Lane signal routing             M2 to M6, clock nets from M4               R3
Lane abstract blockage          M1 to M6 over the whole outline            R3
Pin shapes                      0.07 x 0.032 um on M6 (west and east),     T2
                                0.024 x 0.084 um on M5 (north and south)
==============================  =========================================  =====

2.2 Top pins
------------

Every pin lies on the outline. Positions are pin centres along their edge,
measured from the south-west corner. The table lists the pins by group.

================================================  =====  =====  =================  ===
Pins                                              Edge   Layer  Span (um)          Run
================================================  =====  =====  =================  ===
``adc0_*``, ``lane_clk0``, ``lane_rst_n0``        west   M6     y 222.9 to 285.5   T2
``adc1_*``, ``lane_clk1``, ``lane_rst_n1``        west   M6     y 149.7 to 212.3   T2
``adc2_*``, ``lane_clk2``, ``lane_rst_n2``        west   M6     y 76.6 to 139.2    T2
``adc3_*``, ``lane_clk3``, ``lane_rst_n3``        west   M6     y 3.4 to 66.0      T2
``scan_in[4:7]``, ``scan_out[0:3]``               west   M6     y 214.9 to 220.3   T2
``scan_in[8:11]``, ``scan_out[4:7]``              west   M6     y 141.8 to 147.1   T2
``scan_in[12:15]``, ``scan_out[8:11]``            west   M6     y 68.6 to 73.9     T2
``out_data[127:0]``, ``out_valid[0]``             east   M6     y 222.9 to 285.5   T2
``out_data[255:128]``, ``out_valid[1]``           east   M6     y 173.3 to 212.4   T2
``tap_data[63:32]``, ``tap_last``, ``tap_ready``  east   M6     y 167.2 to 173.1   T2
``core_clk``, ``core_rst_n``                      east   M6     y 145.0 and 143.9  T2
``tap_data[31:0]``, ``tap_valid``                 east   M6     y 115.9 to 121.7   T2
``out_data[383:256]``, ``out_valid[2]``           east   M6     y 76.5 to 115.6    T2
``out_data[511:384]``, ``out_valid[3]``           east   M6     y 3.4 to 66.0      T2
``scan_in[0:3]``, ``scan_en``, ``test_mode``      north  M5     x 106.4 to 116.4   T2
``scan_in[16:19]``, ``scan_out[16:19]``           north  M5     x 146.6 to 172.9   T2
AHB-Lite (``hclk``, ``hresetn``, ``h*``)          north  M5     x 185.1 to 254.4   T2
``hirq`` (release 1.2)                            north  M5     x 255.1            T11i
``scan_out[12:15]``                               south  M5     x 111.9 to 126.9   T2
================================================  =====  =====  =================  ===

Within each converter group the low half of the word (bits 0 to 63) and
``lane_rst_n<t>`` lie south of ``lane_clk<t>``, and ``adc<t>_valid`` and the
high half north of it. ``core_clk`` enters in the 2.16 um gap between the
two RAMs.

2.3 Lane pins
-------------

The lane's pins follow the same plan at its own edges. The table lists
them as the abstract gives them.

===============================================  =====  =====  ==================  =====
Pins                                             Edge   Layer  Span (um)           Run
===============================================  =====  =====  ==================  =====
``adc_data[63:0]``, ``lane_rst_n``               west   M6     y 1.2 to 31.8       R3
``lane_clk``                                     west   M6     y 32.5              R3
``adc_valid``, ``adc_data[127:64]``              west   M6     y 33.3 to 63.8      R3
``out_data[63:0]``, ``out_valid``,               east   M6     y 1.2 to 31.9       R3
``lane_status``, ``core_rst_n``, ``wr_start``,
``rd_count``, ``rd_run``
``core_clk``                                     east   M6     y 32.5              R3
``delay_target``, ``delay_load``,                east   M6     y 33.2 to 63.9      R3
``lane_enable``, ``out_data[127:64]``
``scan_in[3:0]``, ``scan_en``, ``test_mode``     north  M5     x 107.0 to 123.6    R3
``scan_out[3:0]``                                south  M5     x 107.8 to 122.8    R3
===============================================  =====  =====  ==================  =====

3 Clocks
========

3.1 Clock ports
---------------

The block has six clocks, each from a port of its own, and no PLL,
divider or clock multiplexer. All clocks are mutually asynchronous. The
lane clocks must run at the frequency of ``core_clk`` and may only wander in
phase against it, because the elastic buffer of each lane holds plus and
minus 4 words around its occupancy at the start (Interface Datasheet,
section 5.3). A lane whose occupancy leaves that margin sets its slip flag.
The table gives the clocks.

=====================  ==========================================  ============  =========  ===============
Clock                  Source in the chip                          Func period   Shift      Uncertainty
                                                                                 period     setup / hold
=====================  ==========================================  ============  =========  ===============
``core_clk``           DSP core clock, which also times the        0.889 ns      10 ns      25 / 8 ps
                       equalizer's tap link and the consumer of
                       ``out_data``
``lane_clk0`` to       Converter interface clock of tributary t,   0.889 ns      10 ns      25 / 8 ps
``lane_clk3``          which comes with ``adc<t>_data``
``hclk``               AHB-Lite bus clock of the host              4.0 ns        10 ns      100 / 8 ps
=====================  ==========================================  ============  =========  ===============

Each lane clock must also keep a duty cycle of 45% to 55% at its port
(Interface Datasheet, section 5.3). The capture and write-side registers
of a lane launch the word, address and enable on the rising edge, and the
lane writes them into its two regfiles on the falling edge, through an
inverter ahead of each regfile's write clock. The 142 write pins of the
two regfiles are the lane's only paths between the two edges, and no path
starts on the falling edge. Their setup takes the high phase and their
hold the low phase. Every register and capture gate on the lane clock
also has a minimum pulse width on each phase. The regfile's view has
none, only a minimum period of 157 ps. The timer does not check the
capture gates' pulse width, so their rows are computed from the arrivals
and edge rates at the gates' clock pins and the ``ICGx4`` tables. The
gates' enables are checked on the rising edge alone.

The table gives each check's slack on the routed lane of run R16, timed
alone with its constraints' uncertainty and derates, and flat in the top of
run T16e (worst of the four lanes), at 50% and at the end of the range
where the check is tightest (45% for a high phase, 55% for a low phase).
Each corner and phase is timed with a plain waveform in a session of its
own (``make report-lane-phase``). The last column gives the phase at which
the tighter of the two reaches zero slack. The slack follows the phase
picosecond for picosecond.

========================  =====  ======  =========  =========  =========  =========  =====================
Check                     Phase  Corner  Lane       Lane       Flat       Flat       Zero slack at
                                         at 50%     at end     at 50%     at end
========================  =====  ======  =========  =========  =========  =========  =====================
Setup into the regfiles   high   SS      90.9 ps    46.5 ps    113.2 ps   68.7 ps    high 353.6 ps (39.8%)
Setup into the regfiles   high   FF      228.6 ps   184.1 ps   234.1 ps   189.6 ps   high 215.9 ps (24.3%)
Hold into the regfiles    low    FF      405.3 ps   360.9 ps   410.8 ps   366.3 ps   low 39.2 ps (95.6%)
Hold into the regfiles    low    SS      429.7 ps   385.2 ps   442.8 ps   398.3 ps   low 14.8 ps (98.3%)
Register pulse width      high   SS      393.4 ps   348.9 ps   400.7 ps   356.2 ps   high 51.1 ps (5.8%)
Register pulse width      low    SS      407.0 ps   362.6 ps   400.9 ps   356.5 ps   low 43.6 ps (95.1%)
Capture gate pulse width  high   SS      299.6 ps   255.2 ps   387.6 ps   343.2 ps   high 144.9 ps (16.3%)
Capture gate pulse width  low    SS      343.3 ps   298.9 ps   389.1 ps   344.7 ps   low 101.2 ps (88.6%)
========================  =====  ======  =========  =========  =========  =========  =====================

The capture gates' rows take the same reconvergence credit as the timer
gives the registers (about 16 ps in the lane and 10 ps flat), and the
gate's requirement is read at the slew of the edge that opens the pulse.
For the registers the timer takes the smaller of the Liberty's
conditional requirements, up to 8.4 ps below the larger, so the register
rows apply the larger, read as for the gates.
The timer reports no pulse width on a clock that starts a path exception,
so the lane clock's exceptions to the other clocks are removed before the
pulse widths are read.
The pulse widths keep more at FF than at SS. The setup into the regfiles
at SS bounds the range, and at 45% the lane alone keeps 46.5 ps of it,
5.2% of the period.

The functional constraints of release 1.2 time both ends of the range.
Each lane clock's waveform has a high phase of 45% (400.05 ps), and a late
source latency of 88.9 ps on its falling edge alone gives the checks that
read the late fall a low phase of 45%. The timer's reconvergence credit
then differs slightly from that of a plain waveform at either end, so at
SS these checks read up to 2.4 ps more slack than a plain waveform (0.5 ps
flat, runs R12 and T11e).
The lane's timing views have no arc on the falling edge, so the range is
verified by the lane's sign-off and by flat timing (``make
eco-flat-timing``), not by the top's sign-off. The shift constraints keep
50%, because a 45% phase of the 10 ns shift clock lasts 4.5 ns and the
write's setup needs 353.6 ps of the high phase in either mode.

3.2 Insertion delay and skew
----------------------------

Insertion is measured flat from the block's clock ports to every register
and macro clock pin, with both levels' netlists and extracted parasitics
(``make check-flat-clocks``). The limits are 595 ps of insertion and 100 ps
of skew in each clock. The table gives the earliest and latest arrival and
their difference.

=============  =======  ==================  ========  ==================  ========  ===========
Clock          Sinks    Insertion SS (ps)   Skew SS   Insertion FF (ps)   Skew FF   Run
=============  =======  ==================  ========  ==================  ========  ===========
``core_clk``   26,491   452.5 to 533.9      81.4      270.0 to 330.3      60.3      R16, T16e
``lane_clk0``  246      76.6 to 126.7       50.2      46.1 to 77.7        31.6      R16, T16e
``lane_clk1``  246      76.5 to 126.7       50.2      46.1 to 77.7        31.7      R16, T16e
``lane_clk2``  246      76.6 to 126.7       50.2      46.1 to 77.7        31.7      R16, T16e
``lane_clk3``  246      76.6 to 126.8       50.2      46.1 to 77.7        31.6      R16, T16e
``hclk``       445      269.9 to 285.6      15.7      159.2 to 173.9      14.7      T16e
=============  =======  ==================  ========  ==================  ========  ===========

The ``core_clk`` sinks include the eight regfile and two RAM clock pins.
Each lane clock's 246 sinks are its 129 capture registers, clocked first
through the capture gates, the 115 other write-side registers and the two
regfile write clocks. The regfile write clocks take the falling edge
through an inverter, and their insertion counts from that edge: 109.6 to
115.7 ps at SS and 64.5 to 71.1 ps at FF (``make check-converter``, less
the 88.9 ps source latency of the fall), inside the spread of the other
sinks. The rows of the table are from T16e of release 1.5 as rebuilt at
the commit that adds them, each corner timed on parasitics of its own.
``hclk`` has the skew bound alone, and its 445 sinks are the AHB
slave's, the settings and status crossings' and the slip interrupt's
registers, all at the top.

The port budgets of section 5 count from the mean clock arrival at the
port registers of each level. The table gives these means from sign-off,
with the largest distance of a port register from its mean.

=====================================  =========  =========  ================  =====
Clock and registers                    Mean SS    Mean FF    Spread SS         Run
=====================================  =========  =========  ================  =====
``core_clk``, top port registers       457.7 ps   284.4 ps   19.5 ps           T16e
``hclk``, top port registers           255.9 ps   153.5 ps   8.0 ps            T16e
``core_clk``, lane port registers      302.9 ps   178.2 ps   27.2 ps           R16
``lane_clk``, lane port registers      117.5 ps   62.5 ps    24.0 ps           R16
=====================================  =========  =========  ================  =====

The lane figures count from the lane's own clock pins. In the top's run,
which sees each lane through its Liberty view, ``lane_clk<t>`` reaches the
lane pins about 33 ps after the top's port, while flat it reaches the
lanes' registers about 212 ps after it (run T2). Section 9 lists what this
does to the converter budget.

4 Resets
========

4.1 Reset ports
---------------

The block has one reset for each clock domain. The table gives them.

==================  ============  ===========================================================
Port                Kind          Path
==================  ============  ===========================================================
``core_rst_n``      synchronous   Sampled on ``core_clk`` and registered once in the top
                    to core_clk   before it fans out. In each lane it resets the read side
                                  and, with ``lane_rst_n``, the write side.
``hresetn``         synchronous   Sampled on ``hclk``. Resets the AHB slave, its shadows
                    to hclk       and the ``hclk`` status copies.
``lane_rst_n<t>``   asynchronous  Into lane t alone. Asserted at once on the write side and
                                  released there on the second ``lane_clk<t>`` edge through
                                  ``dsk_reset_sync``. Reaches the read side through
                                  ``dsk_sync``, on a ``core_clk`` edge.
==================  ============  ===========================================================

All three are active low. A synchronous reset is sampled, so its clock must
run while it is low. The block is in reset from the first edge that samples
the port low to the first edge that samples it high, so one sampled edge
is enough (Interface Datasheet, section 5.2). With ``test_mode`` high the
reset synchronizers are bypassed (Specification, section 2).

4.2 Sequence from power-up
--------------------------

The chip brings the block up as follows.

1. Start every clock. The lane clocks are needed for the lanes' write sides
   to leave reset, and ``hclk`` for the settings transfer after reset.
2. Hold ``core_rst_n`` and ``hresetn`` low for at least one edge of their
   clocks. ``lane_rst_n<t>`` may stay high, because the core reset also
   resets the lanes' write sides.
3. Release ``core_rst_n`` and ``hresetn`` in either order. After either
   reset ends, exactly one transfer of the AHB shadows to the core follows,
   so no order is needed (Specification, section 5.2).
4. Offer converter words. Once every enabled lane has seen
   ``adc<t>_valid`` high, one common start event goes to all four lanes,
   and once every enabled lane holds 8 words, the common read count starts.
   The first valid output words follow within c + 38 ``core_clk`` cycles
   of the edge at which the last enabled lane takes its first valid
   converter word, c being the coarse delay (Interface Datasheet, sections
   3.3 and 5.1).

The reset values enable the block and all four lanes (``CONTROL`` =
0x000000F1) and the estimator, so the block aligns without any AHB access.

4.3 Reset of one domain alone
-----------------------------

Each reset may be asserted alone while the others run. The table gives
what each does (Interface Datasheet, section 5.2).

=================  ==========================================================================
Reset              Effect
=================  ==========================================================================
``core_rst_n``     Every ``core_clk`` register and every lane's buffer restart.
                   ``tap_ready`` and ``out_valid`` are low from the first sampled low edge
                   until the start of section 4.2 has run again, and the snapshot in progress
                   is discarded. One settings transfer follows the release, so the core runs
                   on the values that AHB reads back.
``lane_rst_n<t>``  Lane t's write side stops, and its read side stops within three
                   ``core_clk`` cycles. ``out_valid[t]`` is low from the fifth ``core_clk``
                   edge after the assertion. A pulse of any width has the full effect. The
                   common read count keeps running. After the release the write side takes its write count from the
                   read count it sees, so that arrival time maps to the same buffer address
                   as in the other lanes within two words. The first word written is the one
                   taken at the 7th ``lane_clk<t>`` edge after the release, or the 8th where
                   the release meets an edge. The lane then
                   realigns and the estimator goes into acquisition. Other lanes are not
                   affected.
``hresetn``        The AHB shadows and the ``hclk`` status copies take their reset values,
                   and one settings transfer follows the release. The core keeps running on
                   its values until then. ``hreadyout`` is high and ``hirq`` low from the
                   first edge that samples ``hresetn`` low, and ``IRQ_ENABLE`` is 0 from the
                   next.
=================  ==========================================================================

No port accepts a transfer while the logic behind it is in reset.

5 Port budgets
==============

Every budget counts from the mean arrival of its clock at the port
registers of the level (section 3.2), not from the clock port. The input
delay is the time the chip may take, after that arrival, to present an
input. The output delay is the part of the period that the chip needs
after an output. Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 4 fF in both modes, and the chip's drivers and loads must be no worse.

5.1 Functional mode
-------------------

In mode ``func``, ``scan_en`` and ``test_mode`` are held at 0. The table gives
the top's budgets from its constraints and sign-off limits.

=============================================  ===========  ==============  =============
Ports                                          Clock        Input delay     Output delay
=============================================  ===========  ==============  =============
``adc<t>_data``, ``adc<t>_valid``              lane_clk<t>  0 to 400 ps     none
``out_data``, ``out_valid``                    core_clk     none            0 to 355 ps
``tap_data``, ``tap_valid``, ``tap_last``      core_clk     0 to 490 ps     none
``tap_ready``                                  core_clk     none            0 to 490 ps
``core_rst_n``                                 core_clk     0 to 444.5 ps   none
``hresetn``, ``hsel``, ``haddr``, ``htrans``,  hclk         0 to 2.0 ns     none
``hwrite``, ``hsize``, ``hwdata``, ``hready``
``hreadyout``, ``hrdata``, ``hresp``,          hclk         none            0 to 2.0 ns
``hirq``
``scan_in[4t]``, ``scan_out[4t]``              lane_clk<t>  0 to 444.5 ps   0 to 444.5 ps
``scan_in[18]``, ``scan_out[18]``              hclk         0 to 2.0 ns     0 to 2.0 ns
Other ``scan_in``, ``scan_out``                core_clk     0 to 444.5 ps   0 to 444.5 ps
``scan_en``, ``test_mode``                     core_clk     0 to 444.5 ps   none
``lane_rst_n<t>``                              none         at most 800 ps  none
=============================================  ===========  ==============  =============

``lane_rst_n<t>`` is asynchronous. Its path to the lane's synchronizers is
bounded alone, without clock latency, and has no hold check.

5.2 Shift mode
--------------

In mode ``shift``, ``scan_en`` and ``test_mode`` are held at 1 and every
clock runs at 10 ns. Every port of the top, ``core_rst_n`` included, then
takes 0 to 5.0 ns of input or output delay on its own clock, and
``lane_rst_n<t>`` keeps its 800 ps bound.

5.3 Lane partition
------------------

The lane's budgets follow from the top's budgets and wiring (Specification,
section 6.2), and serve whoever times a lane alone. The table gives them
for mode ``func``.

=============================================  ========  ==============  =============
Ports                                          Clock     Input delay     Output delay
=============================================  ========  ==============  =============
``adc_data``, ``adc_valid``                    lane_clk  0 to 460 ps     none
``core_rst_n``, ``wr_start``, ``rd_count``,    core_clk  0 to 250 ps     none
``rd_run``, ``delay_target``, ``delay_load``,
``lane_enable``
``out_data``, ``out_valid``, ``lane_status``   core_clk  none            0 to 250 ps
``scan_in[0]``, ``scan_out[0]``                lane_clk  0 to 444.5 ps   0 to 444.5 ps
``scan_in[3:1]``, ``scan_out[3:1]``            core_clk  0 to 444.5 ps   0 to 444.5 ps
``scan_en``, ``test_mode``                     core_clk  0 to 444.5 ps   none
``lane_rst_n``                                 none      at most 800 ps  none
=============================================  ========  ==============  =============

In mode ``shift`` every lane port takes 0 to 5.0 ns, except ``core_rst_n``
and ``wr_start``, which keep 0 to 250 ps because they go straight into
``lane_clk`` synchronizers under the 800 ps crossing bound.

6 Power
=======

6.1 Supply pins
---------------

The block has one supply, ``VDD`` at 0.70 V nominal, and its ground ``VSS``.
The table gives the supply shapes of both levels.

=========  ========  ==============================================================  =====
Level      Layer     Shapes                                                          Run
=========  ========  ==============================================================  =====
dsk_top    M9        Vertical straps 2.0 um wide, a ``VDD`` and a ``VSS`` strap       T4
                     0.4 um apart every 4.8 um, over the whole die
dsk_top    M8        Horizontal straps 2.0 um wide, paired as on M9, every 4.8 um    T4
dsk_top    M7        Vertical straps 0.544 um wide every 2.7 um, landing on the       T4
                     lanes' M6 pins
dsk_lane   M6        12 ``VDD`` and 12 ``VSS`` pin straps, 0.288 um wide at 5.4 um    R3
                     pitch, x 0.54 to 230.04 um, which the top's M7 straps cross
=========  ========  ==============================================================  =====

The top has no supply pins at its edge. The chip feeds the M9 straps from
above, through 16 um pads on a 50 um grid with ``VDD`` and ``VSS``
alternating. Sign-off fed each strap under a pad along the pad's whole
footprint, at a point every 2 um (361 ``VDD`` and 312 ``VSS`` points, of
which sign-off found 359 and 311 on the straps), and the chip must feed
them at least there.

6.2 Static IR drop
------------------

The limit of 3% per rail (21 mV at 0.70 V) is the block's own, from the M9
feed points to the cells. The drop ahead of the feed points is the chip's.
The limit is shared between the levels as the table gives, with the drop
at the workload's power. The figures are estimates, because
the power of each memory is that of its typical Liberty view with a fixed
3 mW for each regfile and 4 mW for each RAM added.

=========  ==================  ========================  ========================  =====
Level      Share               VDD                       VSS                       Run
=========  ==================  ========================  ========================  =====
dsk_lane   0.5% (3.5 mV)       0.355% (2.49 mV)          0.380% (2.66 mV)          R7
dsk_top    2.5% (17.5 mV)      1.26% (8.8 mV)            1.53% (10.7 mV)           T6w
=========  ==================  ========================  ========================  =====

The lane's drop is sign-off's, measured from its M6 pins. The top's is the
project's own check (``make check-top-ir``): the solver and resistances of
sign-off, the power of each instance from T6w's sign-off run, each lane at
R7's 58.0 mW drawn through sinks every 2.7 um along its M6 pins, and the
feed points of section 6.1. ``runs/ir_dsk_top.png`` maps sign-off's drop
on T6w.

Sign-off reads 2.00% (``VDD``) and 3.12% (``VSS``) at lane YQ, and that item
stays open as a tool item (section 9). Its solver joins a lane's pins of
one net through a single terminal node at the centre of the pin group
(x 119.418 um in YQ), with one link to each of the 12 M6 pin straps, so
the lane's whole 82.9 mA enters the grid within 0.14 um of that column and
nowhere else along the 230 um straps. The top's grid has the same V6 cuts
on both nets over each lane (1,020 stacks of 28 cuts), more V7 and V8
cuts on ``VSS``, a via stack at every crossing and every feed point on a
strap of its own net, so no weakness of the ``VSS`` path was found. The
difference between the rails has two causes, of about equal share at YQ
(7.8 mV in all):

* The centre column lies on a ``VDD`` M7 strap, but between two ``VSS``
  M7 straps, 0.778 um west and 1.922 um east. The ``VSS`` current runs
  along the 0.288 um pin straps to those stacks and loses 6.2 mV before
  M7, against 1.5 mV on ``VDD``.
* The pads alternate, so the nearest fed ``VSS`` strap lies 25.7 um from
  YQ's centre column and the nearest ``VDD`` one 10.3 um. In XQ and YI the
  polarity is the other way, and ``VSS`` reads 2.50% and 2.49% there.

With the current on the pins, as the own check draws it, YQ's ``VSS`` pins
read 1.26% and its ``VDD`` pins 0.74%, because YQ's farthest pin point lies
86.5 um from a ``VSS`` feed and 54.2 um from a ``VDD`` one. The check's
worst top cells sit at the die's edge, 40.7 um from a ``VSS`` feed
(``scan_out_buffer_16``) and 33.3 um from a ``VDD`` one. The table gives
each lane.

=====  ================  =========================  ==========================  ======================
Lane   Pad near centre   Sign-off ``VSS``, ``VDD``  Own check at pins,          Entry to nearest feed,
                                                    ``VSS``, ``VDD``            ``VSS``, ``VDD``
=====  ================  =========================  ==========================  ======================
XI     ``VDD``           3.04%, 1.92%               1.23%, 0.67%                24.8 um, 10.5 um
XQ     ``VSS``           2.50%, 1.98%               0.68%, 0.62%                12.7 um, 10.5 um
YI     ``VSS``           2.49%, 1.99%               0.68%, 0.61%                12.7 um, 10.5 um
YQ     ``VDD``           3.12%, 2.00%               1.26%, 0.74%                25.7 um, 10.5 um
=====  ================  =========================  ==========================  ======================

The chip must feed the block at least at the points of section 6.1: 16 um
pads centred at x = 37.376 + 50i um and y = 44.45 + 50j um of the top's
die, ``VDD`` where i + j is even and ``VSS`` where it is odd, each feeding
the M9 straps of its net under its whole footprint. With that pattern every
lane pin stays within 1.26% and the block within 1.53%. No phase of a
50 um pattern puts a ``VSS`` pad near the centre of all four lanes (the
lanes stand 73.15 um apart), and XQ and YI, which have one, still read
2.50% in sign-off, so no feed pattern brings sign-off's one-terminal
figure under 2.5%.

6.3 Power on the workload
-------------------------

Power is sign-off's, at TT in mode ``func`` on the bench run ``workload``
(sustained traffic on all four tributaries with saturation bursts,
6,180.6 ns), with extracted parasitics and without glitches. The memory
share rests on the memories' typical views and the fixed figures above, so
every figure is an estimate. The table gives it.

=========================  ==========  ==========  ==========  ==========  ===========
Level                      Total       Clock       Memories    Leakage     Run
=========================  ==========  ==========  ==========  ==========  ===========
dsk_lane, each             57.67 mW                                        R4
Block, 4 lanes and top     253.4 mW                245.0 mW                T3
=========================  ==========  ==========  ==========  ==========  ===========

The top's run counts each lane at its own run's 57.67 mW; its memories
column holds the lanes and the RAMs.

7 Scan
======

The block has 20 scan chains, stitched in the layout in order of location,
with 27,645 scan flops in all. Every stage inverts, so a chain of odd
length delivers the complement of its input. Chain c of lane t is
``scan_in[4t+c]`` to ``scan_out[4t+c]``. The table gives the chains.

===================  ===============  ===========  ======================  =====
Chains               Clock            Flops each   At ``scan_out``         Run
===================  ===============  ===========  ======================  =====
4t (t = 0 to 3)      ``lane_clk<t>``  212          as shifted in           R3
4t+1                 ``core_clk``     1,910        as shifted in           R3
4t+2, 4t+3           ``core_clk``     1,911        complement              R3
16, 17, 19           ``core_clk``     1,145        complement              T2
18                   ``hclk``         434          as shifted in           T2
===================  ===============  ===========  ======================  =====

The scan controls are set as the table gives.

=======  ===========  =============  ================================================================
Mode     ``scan_en``  ``test_mode``  Effect
=======  ===========  =============  ================================================================
func     0            0              Functional operation
shift    1            1              Every scan flop takes its scan input, every clock gate is open
                                     and every reset synchronizer is bypassed. All clocks at 10 ns.
=======  ===========  =============  ================================================================

A pattern flushed through every chain of the final netlists passed on all
4 lane chains (5,944 flops, R7) and all 20 top chains (27,645 flops, T6w)
(``make scan-sim-lane`` and ``make scan-sim-top``). Capture is not constrained. No SDC times
``scan_en`` at 0 with ``test_mode`` at 1, so at-speed capture is not covered.

8 Hand-off views
================

``make handoff``, after ``make signoff``, collects the views into
``build/handoff/dsk_lane/`` and ``build/handoff/dsk_top/``, beside four
files of its own. ``manifest.csv`` gives each file's level, view, corner or
mode, sha256 checksum, run and commit, and marks the estimates.
``SHA256SUMS`` serves ``sha256sum -c``. ``figures.csv`` holds sign-off's
figures of both levels with their estimate marks, and ``notes.txt`` the
verdicts and the notes on parasitics, estimates and memories. The target stops
with a message and writes nothing when an input is missing, or when the
GDS, a lane view or an SDC is not the file that the sign-off run read,
which it checks by checksum. The table lists the views of the last
collection, made from R7 and T6w with T6w's second sign-off run, whose
verdict (OPEN, on the IR tool item) ``notes.txt`` repeats.

==============================  ========  =========  ==========  ===========  ================================
File                            Level     View       Corner or   Run          Estimate
                                                     mode
==============================  ========  =========  ==========  ===========  ================================
``dsk_lane.lef``                dsk_lane  LEF        all         R7
``dsk_lane.v``                  dsk_lane  netlist    all         R7
``dsk_lane_slow.lib``           dsk_lane  Liberty    SS          R7           regfile timing from TT only
``dsk_lane_typical.lib``        dsk_lane  Liberty    TT          R7
``dsk_lane_fast.lib``           dsk_lane  Liberty    FF          R7           regfile timing from TT only
``dsk_lane_func.sdc``           dsk_lane  SDC        func        R7
``dsk_lane_shift.sdc``          dsk_lane  SDC        shift       R7
``dsk_lane_{SS,TT,FF}.spef``    dsk_lane  SPEF       each        R7
``dsk_top.gds``                 dsk_top   GDS        all         T6w
``dsk_top.v``                   dsk_top   netlist    all         T6w
``dsk_top_func.sdc``            dsk_top   SDC        func        T6w
``dsk_top_shift.sdc``           dsk_top   SDC        shift       T6w
``dsk_top_{SS,TT,FF}.spef``     dsk_top   SPEF       each        T6w
==============================  ========  =========  ==========  ===========  ================================

The SPEF handed off is sign-off's own extraction of the final database,
not the flow's ``6_final.spef``. Sign-off's timing, electrical, power and
IR checks read it, and its report names the database it came from by
checksum, so the parasitics are tied to the verdict. The two extractions
carry the same resistances and capacitances in R3 and T2. They differ in
their header, in the hierarchy divider (``|`` in sign-off's, ``/`` in the
flow's) and in the escaping of net names. ASAP7 has one set of RC rules,
so the three corner files of each level are equal.

The lane's Liberty views are written from the routed lane with the flow's
SPEF, one corner per session, from the functional SDC without its port
driver, which the top's own buffers replace. ``write_timing_model`` leaves
out the SDC's derates, so each input's setup and hold value is moved by
what the derates add to its worst path (up to 38.7 ps of setup at SS);
the clock-to-output arcs are nominal and take the chip's cell derate.
The regfile has a typical view only, so the SS and FF views take its
timing from TT. The SDC files
source the sign-off installation's ``sdc.tcl`` for ``at_mean_arrival``, and
read two switches from the environment: ``DSK_SCAN_FREE``, which only the
flow sets, and ``DSK_VIEWS``, which leaves out the port driver. The top
netlist holds the four lanes as instances of ``dsk_lane``, whose netlist is
``dsk_lane.v``.

The GDS holds no layout for the memories. ``dsk_top.gds`` places two
``fakeram7_128x64`` and, through the lanes, eight ``fakeregfile_64x64``
cells that it does not define, and the chip must merge their layouts under
these names.

9 Known limits and open items
=============================

The table gives the open item with its figure, which keeps the top from
a sign-off pass. Every project target meets on R7 and T6w.

=================================  =========  ====================================================================  ===========
Item                               Kind       Figure                                                                Run
=================================  =========  ====================================================================  ===========
Top static IR drop                 tool       Sign-off joins each lane's pins at one terminal on its centre         T6w
                                              column: 3.12% ``VSS`` at YQ. The own check with the lanes' currents
                                              on their pins stands in (section 6.2): 1.26% ``VDD``, 1.53% ``VSS``
=================================  =========  ====================================================================  ===========

Flat timing meets on R7 and T6w in both modes. The converter words
(+31.2 ps at SS) and the lane clock chains' scan
inputs meet flat setup. The top counts their setup budget from the lane's
clock pin plus the late arrival of the lane's reference register, which
each view's ``dsk_lane_CORNER_clocks.tcl`` gives, and their hold budget
from the clock's edge at the port: the minimum input delay takes back the
clock's early arrival at the lane pin, since OpenSTA keeps one reference
pin for both limits.

The views carry the following limits as well.

* The memories are the kit's abstracts, with typical timing only and no
  layout. Every SS and FF figure through a memory, and every power and IR
  figure, is an estimate.
* ASAP7 has one set of RC rules, so the SS and FF timing has no spread in
  the wires.
* Sign-off compares the final netlists with the RTL with ``scan_en`` and
  ``test_mode`` at 0 only, and leaves the scan outputs out. The chains are
  covered by the shift simulations of section 7.
* Sign-off's DRC deck ran on sampled windows (36 of 168 in the lane and
  163 of 812 in the top), and ASAP7 has no LVS deck, so LVS traced the
  metal to the cells' pins.
