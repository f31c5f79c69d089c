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
