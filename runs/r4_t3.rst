.. ==========================================================================
.. r4_t3.rst
.. Closure runs of the lane and the top
.. ==========================================================================

=======================================
R4 and T3: Closure Runs at 889 ps
=======================================

1 Runs
======

R4 took the lane from its RTL through the flow of commit f9fd2bc to GDS on
8 threads (about 2 h, 66 minutes of it in detailed routing), with the
chains re-stitched by clock leaf after the tree, a hold margin of 15 ps and
a slew margin of 20%. Its tree stage was started a second time after the
first attempt, at a hold margin of 20 ps, inserted 4,857 hold buffers. The
views were then written one corner per session (``make lane-views``).

T3 took the top from its RTL through the flow of commit c2edd7f to GDS on
8 threads with the views of R4 (about 1 h 25 min: tree stage 12 minutes,
global routing 10, detailed routing 44). Before it, the trial run T3a took
the top to global routing on views written from R4's tree-stage database;
its findings are in section 4.

Both levels then went through ``signoff run`` whole, and the project's
checks ran on both final databases (``make checks``, ``make scan-sim-lane
scan-sim-top scan-sim-cut``).

2 Lane (R4)
===========

2.1 Hold buffers and utilization
--------------------------------

R3 put 6,864 hold buffers into the lane at the tree stage, and its routed
utilization was 58.4% against 54%. Two causes were found by timing the
tree-stage database of R3 at FF with the flow's constraints:

* The chains were stitched by location before the tree existed, so 2,800
  of the 5,944 links joined flops on different clock leaves, often behind
  different clock gates, whose arrivals differ by up to 40 ps.
* A link between two flops on one leaf has 15 to 18 ps of hold slack at FF
  by itself (clock to QN of about 30 ps, less the SI hold time and the
  8 ps uncertainty). With a hold margin of 20 ps, 3,902 SI endpoints were
  under the margin, against 394 at 15 ps and 218 at 10 ps.

After the tree each chain is now ordered leaf by leaf
(``scan_restitch.tcl``), which left 576 leaf changes, and the hold margin
is 15 ps. The census (``scripts/buffer_census.tcl``) gives the buffers of
the routed lane by purpose:

==================  ==============  ==============
Purpose             R3 cells (um2)  R4 cells (um2)
==================  ==============  ==============
Clock tree          1,066 (177.8)   1,063 (177.7)
Port buffers        305 (22.6)      305 (22.6)
Shift hold          6,023 (439.1)   560 (40.8)
Functional hold     927 (67.7)      729 (53.2)
Setup and design    2,470 (213.7)   2,474 (215.2)
From synthesis      5,471 (250.8)   5,472 (250.8)
==================  ==============  ==============

``make check-channels`` gives 55.6% of the lane core after routing
(target 54% +- 3), against 58.4% for R3.

2.2 Slew
--------

R3's slew miss was a 180-load select net in ``u_window``. With a slew
margin of 20% in the flow it is gone, but another placement buffer now
misses:

.. code-block:: text

   fail slew/func/FF: 23 pins over; worst u_horner_2/_14357_/A 0.3494 ns (at most 0.32)
   fail slew/func/SS: 8 pins over; worst u_horner_2/_14357_/A 0.3268 ns (at most 0.32)

It is a BUFx10 on 44 loads of ``sub_mu[5]`` spread over 72 um. Global
routing's parasitics put it under the 256 ps that the margin aims for,
and the routed wire does not. Two repairs on the routed lane were tried.
The driver's SLVT twin, which needs no routing, gained 1.5 ps. A split of
the net (``flow/scripts/lane_slew_split.tcl``, ``make lane-eco``) gave 22
of the 44 loads a second BUFx10 and routed only the two nets again, but
the detailed router passes over the whole lane: it began at 112
violations, held 111 in its second pass after 20 minutes, and was
stopped. The slew stays open; the worst margin is -29.4 ps at FF and
-6.8 ps at SS.

2.3 Sign-off
------------

The first whole run gave:

.. code-block:: text

   FAIL  record       19 of 21 items passed
           fail cell_area_um2: 7658.2, recorded as 8069.9 (within 161)
           fail power_mw: 57.675, recorded as 59.227 (within 1.18)
   SIGNOFF FAIL dsk_lane (not signed off): 27 passed; failed: record; open: electrical

The recorded figures were R3's. The lane was run again whole with
``--record``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN dsk_lane (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +14.2 ps at SS in func mode and +94.9 ps in shift mode, hold
+35.6 ps at SS and +10.5 ps at FF, the drop 0.39%, power 57.7 mW at TT on
the workload, the routed cell area 7,658 um2 (8,070 in R3). DRC, LVS,
equivalence, gate simulation, coverage and mutants pass.

3 Top (T3)
==========

3.1 Converter budget and views
------------------------------

Flat timing on R3 and T2 missed by 65.1 ps from the converter ports into
the lanes' write registers, while the top's own run passed them. Set side
by side, the flat path and the top's path differed in one term, the
reference of the input delay. The top reads the lanes as views and sees
no register of ``lane_clk<t>``, so ``at_mean_arrival`` gave the clock's
edge at the port, about 200 ps ahead of the capture registers' mean
arrival. The top's setup check was lenient by that much and its hold check
strict by as much, so hold repair put 317 ps (SS) of delay cells on every
converter bit, which flat timing then counted against setup.

The top's SDC now counts the converter setup budget from the lane's clock
pin plus the late arrival of the lane's own reference register, which the
view session of each corner writes; hold keeps the edge. Re-timed on T2
with the R3 lane (``signoff run --only slack``), the top's own run then
missed these paths by 50.4 ps, against 65.1 ps flat. The views' arcs were
also taken at an ideal input edge, which made ``rd_count``'s setup 25 ps
short of flat timing at a pin that the top drove with a 76 ps edge. Setup
arcs are now taken at 100 ps (SS), which each data pin declares as its
``max_transition``.

3.2 Hold at the converter pins
------------------------------

In T3a, repair_timing left 506 converter pins 10 to 11.5 ps short of hold
at FF and added nothing more (RSZ-0064), though their setup had 110 ps to
spare. ``hold_mend.tcl`` gives each such pin BUFx2 cells in rounds where
its setup slack is above 40 ps. In T3 it added 978 cells after the tree
and 4 after global routing. The flow's own report after routing:

.. code-block:: text

   setup  slow          9.2          0.0          0  adc2_valid -> u_lane_yi/adc_valid
   hold   fast          4.0          0.0          0  u_target/raw_held[70]$_DFF_P_/QN -> u_target/raw_held[68]$_DFF_P_/SI

3.3 Floorplan
-------------

The lanes' chain 0 ports moved to the lanes' west end, and with them the
top's ``scan_in[0]`` and ``scan_out[12]``. Global routing ended without
overflow (9.34% usage) and detailed routing without violations. The rows
in the gap between the RAMs end at the RAMs' halo; a placement blockage
there first left the rows' end caps inside it and stopped detailed
placement (DPL-0033, T3a).

4 Trial T3a
===========

T3a ran to global routing on views of R4's tree-stage database, on the
flow of 0d60307. Its findings led to commit c2edd7f: the converter hold
described in section 3.2, and global routing without overflow with the
new scan ports. Its worst setup at global routing was -2.9 ps (a tap
input), its worst hold at FF -10.1 ps on 506 converter pins.

5 Results
=========

The table compares the closure runs with R3 and T2. Figures are from
sign-off unless marked flat or own check.

==========================  ======================  ======================  ==========================
Figure                      R3 / T2                 R4 / T3                 Source
==========================  ======================  ======================  ==========================
Lane slew, worst at FF      0.365 ns                0.349 ns                sign-off ``electrical``
Lane utilization, routed    58.4%                   55.6%                   ``make check-channels``
Lane shift hold buffers     6,023                   560                     ``buffer_census.tcl``
Lane setup, func SS         +12.8 ps                +14.2 ps                sign-off ``slack``
Lane hold, FF               +9.7 ps                 +10.5 ps                sign-off ``slack``
Lane power, TT              59.2 mW                 57.7 mW                 sign-off ``power``
Top scan outputs, func SS   -81.0 ps                -14.8 ps                sign-off ``slack``
Top hold, FF                -0.6 ps                 +4.0 ps (func),         sign-off ``slack``
                                                    -3.3 ps (shift)
Top register setup, SS      +3.25 ps                +9.2 ps (flow report)   flow, sign-off passes
Top IR drop, VDD / VSS      6.65% / 9.02% (no       15.73% / 14.94% (each   sign-off ``ir``
                            lane current)           lane at 57.67 mW)
Top port buffers            ``scan_out[16]`` bare   all buffered            sign-off ``electrical``
Flat, converter words       -65.1 ps                +7.9 ps                 ``make check-flat-timing``
Flat, ``rd_count`` to YQ    -32.7 ps                +39.8 ps                ``make check-flat-timing``
Flat, ``tap_last``          -0.6 ps                 +87.2 ps                ``make check-flat-timing``
Flat, lane chain scan_in    met                     -129.2 ps (XI)          ``make check-flat-timing``
Flat core_clk insertion SS  493.3 ps                523.0 ps                ``make check-flat-clocks``
Flat core_clk skew, SS      79.8 ps                 101.8 ps (miss)         ``make check-flat-clocks``
Flat lane clock skew, SS    44.1 ps                 48.5 ps                 ``make check-flat-clocks``
==========================  ======================  ======================  ==========================

6 Open
======

* Lane slew (``dsk_lane:electrical``): section 2.2. The next attempt is in
  the flow, before detailed routing: a fan-out bound for the placement
  buffers of the select nets, or global-route layer settings that keep
  these long nets off M2 and M3.
* Top IR drop (``dsk_top:ir``): T2's 6.65% counted no lane current,
  because no lane sign-off report stood beside T2's run. T3 counts each
  lane at its own run's 57.67 mW (82 mA), drawn at one terminal in the
  lane's centre, and the drop there is 15.73% (VDD) and 14.94% (VSS). The
  RAMs' own pins, 4.3% in T2, no longer lead. The grid above the lanes
  (M7 at 10.8 um, M8 at 16 um, M9 at 8 um) and the feed points on a 50 um
  grid carry 330 mA into the lanes; how much of the figure is the
  sign-off's single-terminal model of a hardened block, and how much the
  top's grid, has not been separated yet.
* Top scan outputs (``dsk_top:slack``): the lane clock chains now end by
  their ports, and the miss fell from -81.0 to -14.8 ps. The top's budget
  for these ports counts from the lane clock's edge, since no register of
  that clock is visible at the top.
* Top hold in shift mode at FF, -3.3 ps on four converter pins, while
  func mode passes: the flow repairs hold against the func constraints
  only.
* Flat timing (``flat_timing``): the lane clock chains' scan inputs miss
  setup in func mode by up to 129.2 ps. Their budget at the top counts
  from the lane clock's edge, as the converter words' did before T3, and
  the hold delay that this needs then costs setup, flat. The converter
  words' fix applies to these inputs as well; it needs a new top run.
* Flat clock skew (``flat_clocks``): ``core_clk`` spreads 101.8 ps at SS
  over its 26,451 sinks, from lane YI's regfile read clock, which the lane
  hangs 30 ps ahead of its mean so that the regfile's inputs need few hold
  buffers, to XI's window registers, the latest. The top's tree balances
  the lanes' clock pins against their views' insertion; the spread
  between lanes adds to the regfile's lead.
* ``make signoff`` in one invocation from a clean checkout, and the
  release, have not been run.

7 Top sign-off
==============

The first whole run of T3 failed ``structure`` and ``equiv`` on the seven
scan output nets, whose names were then fixed (``make top-port-nets``), and a
second start was stopped to drop the pending row of ``electrical``, which
then passed. The run that stands, with ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        34 of 36 items passed
           fail output_setup/func/SS: -0.014845 ns (at least 0), u_lane_yi/scan_out[0] to scan_out[8]; 3 of 571 endpoints miss
           fail hold/shift/FF: -0.003267 ns (at least 0), adc3_data[49] to u_lane_yq/adc_data[49]; 4 of 8539 endpoints miss
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.3044 % (at most 2.5), 30.1 mV at u_estimator/u_snapshot_ram/u_ram (265.852, 132.576)
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN dsk_top (not signed off): 26 passed; open: ir, slack, levels

This run found no lane report, since R4's was being recorded at the time,
and counted the lanes at 0 mW, as T2 had. ``signoff run --only power,ir``
on the same database while R4's first report stood counted each lane at
57.67 mW (253.4 mW in all) and gave 15.73% (VDD) and 14.94% (VSS) at lane
YQ's terminal; ``runs/ir_dsk_top.png`` maps that run. Hold is +21.0 ps at
SS and +4.0 ps at FF in func mode, shift setup +399.4 ps; power of the
top's own cells and RAMs 22.7 mW; 25,984 cells. DRC, LVS, routing,
equivalence, gate simulation, coverage (99.8% lines, 99.5% branches) and
mutants (28 of 30, 18 of 20 in control) pass.
