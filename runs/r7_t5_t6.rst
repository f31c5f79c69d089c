.. ==========================================================================
.. r7_t5_t6.rst
.. Whole run R7 and T5 from a clean checkout, and trial T6 on derated views
.. ==========================================================================

=====================================================
R7, T5 and T6: Whole Run and Derated Lane Views
=====================================================

1 Runs
======

R7 and T5 are one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 6"`` from
a clean checkout of commit a99372e with an empty build folder: the lane
(R7) to GDS, its views, the lane's sign-off beside the top's flow, the top
(T5) to GDS, the top's repair round (``make top-eco``, T5e), the top's
sign-off, the project checks and the shift simulations. It started at
11:15 and the lane's sign-off ended SIGNOFF PASS at 13:35.

While T5 ran, the lane's views were found to leave out the SDC's derates
(section 3). T6 is the top from its RTL with views that carry them
(commit f6a9de1), on R7's lane, on 8 threads, in a build folder of its own
(``make top-eco`` from a copy of R7's lane folder, whose stamps matched;
only the views were written again).

2 Lane (R7)
===========

R7 reproduces R6. From the same sources on the same number of threads it
gives the same cells (54,836), utilization (56.05%), wire length
(234,209 um), power (58.0 mW), setup (+14.2 ps func at SS) and hold
(+8.3 ps at FF). Its sign-off run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 300 s
   PASS  slack        42 of 42 items passed, 301 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dsk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lane's flow took 1 h 49 min to its GDS (11:15 to 13:04) and its
sign-off 31 min beside the top's flow.

3 Lane views without derates
============================

3.1 Finding
-----------

Flat timing on R6 and T4e missed by -9.3 ps from ``u_start/rd_count[21]``
into lane YQ's regfile read address, where the top's own run and its
sign-off read the same path with margin. Set side by side, the lane's
path from ``rd_count[1]`` (falling) to ``u_valid/read_ok`` at SS with
R7's extracted parasitics and the view's 100 ps input edge has these
terms:

=========================================  ===========  ==========
Term (ps)                                  Derated      Nominal
=========================================  ===========  ==========
Data path, pin to ``read_ok/D``            536.9        511.4
Capture clock, ``core_clk`` pin to flop    250.2        263.3
Library setup                              17.2         17.2
Setup constraint at the pin                304.0        265.3
=========================================  ===========  ==========

The view's arc reads 265.24 ps. ``write_timing_model`` writes the same
file with the SDC's derates (0.95 early, 1.05 late, twice that on the
regfile) and with every derate set to 1.0, so each setup and hold arc of
the views was the nominal one. The top derates the lane's clock-to-output
arcs as cell delays, but not its constraint arcs, so at every lane input
the top and its sign-off saw the derates of the top's own path only.

3.2 Fix
-------

``lane_views.tcl`` now moves each input's setup and hold value by the
change in its worst path between the derated and the nominal analysis,
edge by edge, with the SDC's input delays and without crediting common
clock paths, since the top launches these paths from outside the lane.
The change in the reference register's clock arrival, from which the
SDC's input delays count, is taken out. At SS, 646 of the 649 values
moved:

===========================  ==============  ==============
Inputs                       Setup (ps)      Hold (ps)
===========================  ==============  ==============
``adc_data``                 +13.7 to +15.1  +12.6 to +13.9
``rd_count``                 +21.0 to +38.7  +17.7 to +19.8
``delay_target``             +26.2 to +32.4  +18.7 to +19.8
``rd_run``, ``lane_enable``  +27.2 to +29.0  +18.6 to +19.8
``scan_in`` (core_clk)       +18.2 to +22.7  +17.3 to +21.6
``scan_in[0]`` (lane_clk)    +14.6 to +15.3  +13.4 to +14.1
===========================  ==============  ==============

Three hold values stay nominal, and the log lists them: ``core_rst_n``
and ``wr_start`` into ``lane_clk`` registers, which the SDC leaves
untimed for hold between the two clocks. At TT the largest move is
25.6 ps (``rd_count[0]``). At FF the moves are 7.1 to 20.1 ps: the
converter words' hold 7.1 to 7.6 ps, ``rd_count``'s setup 11.8 to 20.1 ps
and the scan inputs' hold 7.5 to 11.9 ps.

4 Top on the nominal views (T5)
===============================

4.1 Slew at global route
------------------------

T4 had left ``rd_count[1]`` to lanes YI and YQ at 270 ps (SS) on its
global routes and 337 ps extracted, against the 100 ps (SS) and 70 ps (FF)
that the views allow at a data pin. Probing T4's global-route database:
the flow's repair after global routing had repaired slew first and setup
and hold after it, and those repairs rebuilt the net (a BUFx10 in the east
column driving an HB1xp67 and the pins of both lanes, 236 um away) with
nothing repairing its slew again. ``top_route_repair.tcl`` (commit
a99372e) now repairs slew and load with 40% to spare before and again
after the timing repairs, with the HB delay cells barred, legalizes, routes
globally once more and writes the slew and load violators at both corners.

T5's global route: 245 slew violations against the 40% margin, repaired
with 235 buffers on 144 nets; setup +0.6 ps at SS, hold +3.1 ps at FF, no
slew or load violator at either corner, no overflow (9.76% usage).

4.2 Routing
-----------

Detailed routing went from 6,304 violations to 516, 266, 5 and 0. The
flow's final report on the extracted parasitics:

.. code-block:: text

   setup  slow          5.6          0.0          0  u_start/rd_count[21]$_DFF_P_/QN -> u_lane_yq/rd_count[0]
   hold   fast         -1.4         -1.9          3  scan_in[12] -> u_lane_yq/scan_in[0]

Flat timing on R7 and T5 (``make check-flat-timing`` with T5's results,
before the repair round) misses in func mode:

.. code-block:: text

   FAIL  top  to lane core_clk to core_clk         -24.5  u_start/rd_count[21]$_DFF_P_/QN -> u_lane_yq/u_ram_a/u_regfile/raddr_in[5]
   FAIL  top  to top  core_clk to core_clk          -0.0  u_estimator/u_update/difference[1]$_DFF_P_/QN -> g_out[3].u_out/out_data[57]$_DFF_P_/SI

The first is the class of section 3: the top reads +5.6 ps into lane YQ's
``rd_count[0]``, whose setup arc lacks 33.8 ps (rising) and 34.9 ps
(falling) of derate; the rest of the 30.1 ps gap is the view's 100 ps input
edge, slower than the pin's. Every class of shift mode meets.

4.3 Repair round (T5e)
----------------------

``make top-eco`` on T5 repaired 24 nets against the 40% slew margin with
30 buffers, 3 setup endpoints and 3 hold endpoints at lane pins (34 cells
new or resized, 61 nets routed again). Detailed routing went over the
whole die from 485 violations to 93, 85 and 0. The flow's report on T5e:

.. code-block:: text

   setup  slow          3.7          0.0          0  u_start/rd_count[21]$_DFF_P_/QN -> u_lane_yq/rd_count[0]
   hold   fast         -0.1         -0.1          1  u_estimator/u_update/difference[1]$_DFF_P_/QN -> g_out[3].u_out/out_data[57]$_DFF_P_/SI

Flat timing on R7 and T5e: func setup at SS -13.5 ps at the same
``rd_count`` path into lane YQ's regfile, and hold at FF -0.4 ps on the
top's own path above; the lane clock chains' scan inputs meet, and every
class of shift mode meets. Flat clocks, Gray buses, latency, SLVT share,
utilization and channels, four-state reset and the snapshot RAM enable
pass (figures in section 7).

One ``core_clk`` leaf of T5's tree, ``clknet_leaf_72_core_clk_regs``
(BUFx24 at (237, 44)), drives a flop of ``g_out[2]`` at (236, 129), 85 um
away, beside five flops and a load inverter next to it: 83.7 ps at TT on
T5 and 85.9 ps on T5e, against sign-off's 60 ps for a clock pin at TT. The
same count on T6 (every register clock pin at TT) finds none over
56.9 ps. The cause in the tree's clustering was not found.

5 Top on the derated views (T6)
===============================

T6 took the top from its RTL through ``make top-eco`` on the views of
section 3 (commit f6a9de1 with the flat check of 2e83bbe, 8 threads,
3 h 20 min beside T5 and its sign-off). With up to 20 ps more hold asked
at the lane inputs, the hold mend after the tree put 3,490 delay cells at
lane pins (T5: 1,747). Global route: setup -3.0 ps at SS
(``rd_count[21]`` into lane YQ's ``rd_count[0]``), hold -8.0 ps at FF
(the four lane clock chains' ``scan_in``), no slew or load violator, no
overflow. Detailed routing went from 5,562 violations to 0 in seven
passes. The flow's reports:

.. code-block:: text

   T6   setup  slow         -3.7         -3.7          1  u_start/rd_count[21]$_DFF_P_/QN -> u_lane_yq/rd_count[0]
   T6   hold   fast        -10.9        -36.3          4  scan_in[0] -> u_lane_xi/scan_in[0]
   T6e  setup  slow          1.8          0.0          0  u_start/rd_count[24]$_DFF_P_/QN -> u_lane_yq/rd_count[3]
   T6e  hold   fast         -9.5        -30.4          4  scan_in[0] -> u_lane_xi/scan_in[0]

The repair round (T6e) repaired 16 nets for slew with 17 buffers, 2 setup
endpoints and 12 hold cells at lane pins (31 cells, 61 nets routed again;
426 violations to 0 in seven passes).

Flat timing on R7 and T6e, with hold counted from the port's edge: func
setup at SS meets in every class, the ``rd_count`` class at +11.1 ps
(``rd_count[24]`` into lane YQ's regfile) and the converter words at
+31.2 ps; hold at SS meets; hold at FF misses only at the lane clock
chains' scan inputs:

.. code-block:: text

   FAIL  port to lane lane_clk0 to lane_clk0        -4.4  scan_in[0] -> u_lane_xi/u_write/write_data[100]$_DFF_P_/SI
   FAIL  port to lane lane_clk1 to lane_clk1        -2.3  scan_in[4] -> u_lane_xq/u_write/write_data[100]$_DFF_P_/SI
   FAIL  port to lane lane_clk2 to lane_clk2        -1.7  scan_in[8] -> u_lane_yi/u_write/write_data[100]$_DFF_P_/SI
   FAIL  port to lane lane_clk3 to lane_clk3        -2.5  scan_in[12] -> u_lane_yq/u_write/write_data[100]$_DFF_P_/SI

These are the budget window of T4's section 3.2. On T6, ``scan_in[0]``
to lane XI carries seven BUFx2 (78.5 ps at FF) and keeps 25.6 ps of setup
at SS; the top's own hold, on an FF view taken at an ideal edge, asks
11.8 ps more, and flat timing 4.4 ps. A BUFx2 adds 11.2 ps at FF and
28.3 ps at SS, more than the setup left, so the mend, which adds whole
buffers, stops. A smaller step (a weaker cell in place of one BUFx2, or
a longer wire) is the next repair to try. Every class of shift mode
meets flat. T6e has not been through sign-off.

6 Flat timing side by side
==========================

The path that flat timing missed, from ``u_start/rd_count[21]`` through
lane YQ's ``rd_count[0]`` pin, at SS in func mode:

=====================  ========================  ====================
Run                    Top's own run (views)     Flat
=====================  ========================  ====================
T5 (nominal views)     +5.6 ps                   -24.5 ps
T5e (nominal views)    +3.7 ps                   -13.5 ps
T6 (derated views)     -3.7 ps                   met (class +11.1 ps
                                                 on T6e)
=====================  ========================  ====================

The top's run saw the derates of its own path, its clock to the lane pin
and the lane's clock-to-output arcs, but not those of the lane's input
path and the lane's capture clock. Between T5's two columns, 33.8 ps
(rising) and 34.9 ps (falling) is the setup arc's missing derate; the rest
is the view's 100 ps input edge, slower than the edge at the pin, which
keeps the top's figure a few picoseconds below flat with the corrected
views.

7 Results
=========

==========================  ======================  ======================  ==========================
Figure                      R6 / T4e                R7 / T5e                Source
==========================  ======================  ======================  ==========================
Lane verdict                PASS, 28 passed         PASS, 29 passed         sign-off
Lane setup, func SS         +14.2 ps                +14.2 ps                sign-off ``slack``
Lane hold, FF               +8.3 ps                 +8.3 ps                 sign-off ``slack``
Lane power, TT              58.0 mW                 58.0 mW                 sign-off ``power``
Lane IR drop                0.38%                   0.38%                   sign-off ``ir``
Top setup, SS               +4.7 ps                 met (+3.7 ps, flow)     sign-off ``slack``
Top hold, FF                +0.6 ps                 -0.075 ps               sign-off ``slack``
Top slew                    81.7 ps at FF against   met                     sign-off ``electrical``
                            70 ps, ``rd_count[1]``
Top clock slew, TT          met                     85.9 ps against 60 ps   sign-off ``clocks``
Flat, ``rd_count`` class    -9.3 ps                 -13.5 ps (T6e: +11.1)   ``make check-flat-timing``
Flat, converter words       +6.8 ps                 +6.7 ps (T6e: +31.2)    ``make check-flat-timing``
Flat core_clk skew, SS      72.2 ps                 73.0 ps                 ``make check-flat-clocks``
Flat core_clk insertion SS  481.3 ps                477.8 ps                ``make check-flat-clocks``
Flat lane clock skew, SS    30.3 ps                 30.3 ps                 ``make check-flat-clocks``
==========================  ======================  ======================  ==========================

8 Open
======

* Top hold at FF (``dsk_top:slack``): -0.075 ps on one top path into a
  scan input, left by T5e's repair round. On the derated views (T6e) the
  top misses instead at the lane clock chains' ``scan_in`` (-9.5 ps by
  the flow's report, -1.7 to -4.4 ps flat), where whole BUFx2 steps do
  not fit the setup left (section 5).
* Top clock slew at TT (``dsk_top:clocks``): one flop of T5's tree 85 um
  from its leaf buffer (section 4.3); T6's tree has none over 56.9 ps.
* Top IR drop (``dsk_top:ir``): a ``tool:`` row; sign-off reads 3.12% at
  lane YQ's terminal on T5e as on T4.
* ``electrical`` failed in T5e's sign-off on a pending row for T4e's slew
  that sign-off reads when it starts, not when it checks: every slew and
  load item passed, and the row was removed during the run.
* Flat timing (``flat_timing``): T5e as in section 4.3; T6e section 5.
* T6e has not been through sign-off. The next whole ``make signoff``
  builds the top on the derated views from its RTL, and the hold window at
  the lane clock chains' scan inputs needs a finer repair first.
* T5e's sign-off ended ``SIGNOFF FAIL dsk_top (not signed off): 26
  passed; failed: slack, clocks, electrical; open: ir`` (setup +3.7 ps
  func and +400.3 ps shift at SS, power 255.1 mW, coverage 99.8% and
  99.5%, mutants 93.3%, DRC and ``levels`` passed) at 17:18, 6 h 3 min
  after the invocation started. Its ``make checks`` and shift simulations
  were still running when this record was written, and their verdicts
  are not recorded; the same checks, but for the top's IR check and the
  shift simulations, had been run on T5e beside it with the same scripts
  (section 4.3).
* Release 1.0, ``make handoff`` on a passing run and ``signoff run
  --release`` wait for a top that passes.
