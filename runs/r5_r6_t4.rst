.. ==========================================================================
.. r5_r6_t4.rst
.. Closure runs R5, R6 and T4
.. ==========================================================================

=======================================
R5, R6 and T4: Closure Runs at 889 ps
=======================================

1 Runs
======

R5 took the lane through the flow of commit ce4662d to GDS on 8 threads
(1 h 52 min), with a fan-out bound and a tighter slew target in the flow and
a regfile clock lead of 20 ps. Its sign-off found an equivalence failure that
the flow had made (section 2.3), and the run was stopped. R6 is the same
flow with the fault fixed (commit 4f9f931), on 8 threads.

T4a took the top to global routing on R4's views (flow of 8ca51be, 7
threads) to try the new power grid, the scan port budgets and the hold
repair. T4 took the top from its RTL to GDS on R5's views on 8 threads
(flow of 997eb6d), and its GDS was merged again with R6's lane.

2 Lane
======

2.1 Slew
--------

R4's miss was the select net ``sub_mu[5]`` in ``u_horner_2``, a BUFx10 on
44 loads over 72 um, which global routing's parasitics put at 0.25 ns and
the extracted wire at 0.349 ns (FF). Such a net is wire-bound: its far
loads see the wire's RC, which the driver's size does not change, and
which global routing underestimated by a third here. The flow's SDC, read with
``DSK_SCAN_FREE``, now bounds the fan-out at 32 and the transition at
250 ps, so repair splits every long select net before routing (144 fan-out
violations at placement). Timed at FF with the flow's extracted
parasitics, which gave R4's miss to the picosecond, the worst net of 12
loads or more is 161.8 ps in R5 and 147.1 ps in R6, against 349.4 ps in
R4. No net has more than 32 loads, against 119 nets of 48 or more in R4.

2.2 Regfile clock lead
----------------------

The regfiles' clock pins are hung 20 ps ahead of the lane's mean arrival,
against 30 ps, to bring ``core_clk``'s flat skew under 100 ps. The tree
stage then inserted 1,516 hold buffers in R6, against 1,259 in R4. The
routed lane's buffers by purpose (``buffer_census.tcl``):

==================  ==============  ==============
Purpose             R4 cells (um2)  R6 cells (um2)
==================  ==============  ==============
Clock tree          1,063 (177.7)   1,056 (175.2)
Port buffers        305 (22.6)      305 (22.4)
Shift hold          560 (40.8)      564 (41.1)
Functional hold     729 (53.2)      988 (72.0)
Setup and design    2,474 (215.2)   3,066 (259.3)
From synthesis      5,472 (250.8)   5,471 (249.8)
==================  ==============  ==============

The fan-out bound accounts for most of the 592 more setup and design
buffers. ``make check-channels`` gives 56.1% of the lane core after
routing (target 54% +- 3), against 55.6% in R4.

2.3 Equivalence
---------------

R5's sign-off failed ``equiv``:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 275 s
           fail registers: 8 of 5994 registers' next states differ from the synthesised netlist: u_output.out_data[10], u_output.out_data[11], u_output.out_data[12], u_output.out_data[13], u_output.out_data[14] and 3 more

The fan-in of ``u_output/out_data[8]`` in R5's netlist holds
``u_horner_0/g_align.sub_line[800]`` where R4's holds
``u_horner_0/partial[24]``. Chain 3 ended at ``partial[24]``, whose output
reached ``scan_out[3]`` through the repair buffer ``wire8873``, which also
drove ``partial[24]``'s functional loads. ``scan_restitch.tcl`` moved the
first buffer on the way to the port to the chain's new last flop,
``sub_line[800]``, and the functional loads went with it. R4's chain ends
had no such shared buffer. The re-stitch now moves only the input of the
buffer that drives the port; the buffers before it keep their loads, and a
buffer left without loads is removed. The same checks otherwise passed in
R5 before it was stopped: ``electrical`` (13 of 13), ``slack`` (42 of 42),
``routing``, ``crossings`` and the SDC checks. Its results were removed
when R6 started.

3 Top
=====

3.1 Power grid
--------------

With each lane's current counted, T3's drop was 15.73% (VDD) and 14.94%
(VSS) against 2.5%, at lane YQ's terminal in its centre, and 4.30% at the
snapshot RAM's terminal with the lanes at 0 mW. Sign-off draws a macro's
or a hardened block's whole current at one terminal in its centre (layer
M1 in ``ir/VDD.voltage.csv``); for a lane, the 82 mA enters the four M6
pin straps nearest that terminal. To see what the top's grid itself does,
``scripts/check_top_ir.py`` (``make check-top-ir``) runs the same solver
with the kit's resistances and sign-off's per-instance power, but spreads
each lane's current over sinks every 2.7 um along its M6 pins. Its figures
for T3's database, and for T3's database with the grid drawn again
(``pdngen`` on a copy), are in the table. The kit gives M7 to M9
0.4 ohm a square, so the straps on those layers set the drop. Sign-off's
model on the same databases is given beside.

=====================================================  ==============  ==============  ==============
Grid and feed                                          Own check VDD   Own check VSS   Sign-off model
=====================================================  ==============  ==============  ==============
T3: M7 0.544 um / 10.8, M8 1.6 / 16, M9 1.6 / 8,       8.00%           8.31%           15.73% VDD
one feed point a strap under each pad
T3 grid, feed every 2 um along the strap under a pad   not run         not run         9.24% VDD
M7 0.544 / 2.7, M8 and M9 2.0 / 4.8, feed along pads   1.18%           1.48%           2.00% VDD,
                                                                                       3.11% VSS
=====================================================  ==============  ==============  ==============

The last row is the grid of T4 (``top_pdn.tcl``), and the feed points
under each pad are listed in ``signoff/dsk_top.toml`` by
``pad_sources.tcl``. M8 and M9 keep T3's 0.4 um spacing between the
``VDD`` and ``VSS`` straps, which the deck passed in T3 (its wide-metal
spacing markers, M8.S.8 and M9.S.8, are among a stock block's classes).
A top fed at one point a rail fails the own check (29.9%,
``tests/cases/check_top_ir/one_pad.toml``). On T4 itself, with the power
of T4's sign-off run and R6's 58.0 mW a lane, the own check gives 1.02%
(VDD) and 1.55% (VSS), the lanes' pins 0.74% and 1.24%.

3.2 Scan port budgets and hold
------------------------------

The lane clock chains' scan inputs (``scan_in[0]``, ``[4]``, ``[8]``,
``[12]``) now count their setup budget from the lane's clock pin plus the
lane's reference arrival, as the converter words do (design review C7).
OpenSTA keeps one reference pin for both limits of a port's delay, so the
minimum subtracts the clock's early arrival at the lane pin, and hold
counts from the port's edge in both modes. In T3 func hold had started
17 ps late at the converter pins, and shift mode missed by 3.3 ps.

With the budget corrected, these four inputs need about 86 ps at FF for
hold and allow about 263 ps at SS for setup. T4a's hold repair built that
delay from HB4xp67 and HB3xp67 cells, which cost three times their FF delay
at SS, and left -2.6 ps of hold with 35 ps of setup. ``hold_mend.tcl`` now
swaps an HB cell on such a path for a BUFx2 where no BUFx2 fits any more,
and adds BUFx2 in later rounds; on T4a's placed database that gave
``scan_in[12]`` +6.1 ps hold with +24.2 ps setup.

The HB cell that ``buffer_ports`` left as the port buffer of each lane
chain's scan output (74 ps at SS in T3) is swapped for BUFx4f by
``scan_out_buffers.tcl``, which gave these ports a second buffer before,
and the flow-only false path on those outputs is gone.

3.3 T4
------

T4 ran from the top's RTL to routing on R5's views. Hold repair after the
tree left 981 hold buffers and ``hold_mend.tcl`` 1,722 BUFx2 at the lane
pins, 78 of them in place of HB cells. Global routing ended without
overflow (9.79% usage) at -15.2 ps of setup (a reset fan-out, which routing
recovered) and +0.9 ps of hold; detailed routing ended without violations.
The flow's final report:

.. code-block:: text

   setup  slow         -6.4        -10.6          2  u_start/rd_count[22]$_DFF_P_/QN -> u_lane_yq/rd_count[1]
   hold   fast         -1.9         -1.9          1  scan_in[0] -> u_lane_xi/scan_in[0]

T4's GDS merge failed, because R5's lane GDS had been removed when R6
started, and was run again (ORFS ``do-gds``) once R6's GDS stood. A call of
the flow's ``finish`` target on the way re-ran the top's synthesis from
file dates before it was stopped; the netlist it wrote equals T3's and
T4's byte for byte, and no later stage was rerun.

The miss at ``rd_count[1]`` is one net: the bit's repair buffer in the
east column drives lanes YI and YQ's pins on their west edge, 236 um
away, and reaches them at 0.337 ns (SS) against the 0.1 ns that the views
declare. The flow's repair judged that net on global routes. The hold miss
at ``scan_in[0]`` is the budget window of section 3.2: the mend stopped
with 38 ps of setup left, under its 40 ps guard for a BUFx2.

3.4 Repair round on the routed top
----------------------------------

``make top-eco`` (``top_eco.tcl``) runs repair_design, setup repair and
the hold mend once more on the routed database with its extracted
parasitics, legalizes only new and resized cells and routes only their
nets again; the flow's final report and GDS then run as the variant
``eco``. Its first trial on T4 added 12 slew buffers, resized one cell and
added four BUFx2, and detailed routing went from 268 to 0 violations in
four passes. But the repair took HB1xp67 delay cells, which the top frees
for hold, as long-wire buffers, 146 ps each at SS, and the flow's report
then read -184.4 ps at ``rd_count[1]``. The HB cells are now barred while
repair runs, and the new nets are estimated from placement.

The second trial, T4e (``top_eco.tcl`` of 522962a on T4), added 12
buffers on 10 nets for slew, one buffer for setup and four BUFx2 at lane
pins for hold, and routed 35 nets again. Detailed routing went over the
whole die, from 301 to 0 violations in five passes (about 65 minutes
beside other runs). Sign-off then read:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/FF: 1 pins over; worst u_lane_yq/rd_count[1] 0.08171 ns (at most 0.07)
   OPEN  ir           1 of 2 items passed
   SIGNOFF OPEN dsk_top (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +4.7 ps at SS (``scan_in[4]`` into lane XQ) and hold +0.6 ps at
FF. The slew at ``rd_count[1]`` fell from 0.337 ns to 0.082 ns at FF, 11.7 ps
over the FF view's limit. Flat timing on R6 and T4e misses once in func
setup at SS, -9.3 ps from ``u_start/rd_count[21]`` to lane YQ's regfile
read address, where the top's own run reads the same bus with margin.
``make top-eco`` runs by hand after ``make top-final``; ``make signoff``
and ``make handoff`` still take the flow's result, so the hand-off views
are T4's.

3.5 Sign-off
------------

R6 went through ``signoff run`` whole with ``--record`` while T4 was
routed, and T4 after it, with R6's views and lane GDS:

.. code-block:: text

   SIGNOFF PASS dsk_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst u_lane_yq/rd_count[1] 0.3369 ns (at most 0.1), u_lane_yi/rd_count[1] 0.3041 ns (at most 0.1)
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.004432 ns (at least 0), u_start/rd_count[22]$_DFF_P_/QN to u_lane_yq/rd_count[1]; 2 of 8549 endpoints miss
           fail hold/func/FF: -0.003385 ns (at least 0), scan_in[0] to u_lane_xi/scan_in[0]; 4 of 8539 endpoints miss
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 3.122 % (at most 2.5), 21.9 mV at u_lane_yq (119.418, 32.929)
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN dsk_top (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's power is 255.1 mW at TT with the four lanes at R6's 58.0 mW,
its own cells 26,722, coverage 99.8% of lines and 99.5% of branches,
mutants 93.3% (90.0% in control). DRC, LVS, routing, equivalence and
gate simulation pass. ``make check-cases`` ran whole: every own check
fails on its bad input, the new ``top_ir`` case at 30.1%.

4 Results
=========

The table compares the runs with R4 and T3. Figures are from sign-off
unless marked flat or own check.

==========================  ======================  ======================  ==========================
Figure                      R4 / T3                 R6 / T4                 Source
==========================  ======================  ======================  ==========================
Lane verdict                OPEN (slew)             PASS, 28 passed         sign-off
Lane slew, worst            0.349 ns (FF)           0.194 ns (SS),          sign-off ``electrical``
                                                    0.147 ns (FF)
Lane setup, func SS         +14.2 ps                +14.2 ps                sign-off ``slack``
Lane hold, FF               +10.5 ps                +8.3 ps                 sign-off ``slack``
Lane utilization, routed    55.6%                   56.1%                   ``make check-channels``
Lane power, TT              57.7 mW                 58.0 mW                 sign-off ``power``
Lane IR drop                0.39%                   0.38%                   sign-off ``ir``
Top scan outputs, func SS   -14.8 ps                met                     sign-off ``slack``
Top converter hold, shift   -3.3 ps                 met                     sign-off ``slack``
Top verdict                 OPEN (ir, slack,        OPEN (ir, a tool row;   sign-off
                            levels)                 slack, electrical)
Top setup, SS               register paths met      -4.4 ps at two lane     sign-off ``slack``
                                                    pins (``rd_count[1]``)
Top hold, FF                +4.0 ps (func)          -3.4 ps at              sign-off ``slack``
                                                    ``scan_in[0]``
Top slew at lane pins       met                     0.337 ns against 0.1    sign-off ``electrical``
Top IR drop, VDD / VSS      8.00% / 8.31%           1.02% / 1.55%           ``make check-top-ir``
Flat, converter words       +7.9 ps                 +6.8 ps                 ``make check-flat-timing``
Flat, lane chain scan_in    -129.2 ps (XI)          met                     ``make check-flat-timing``
Flat, ``rd_count``          +39.8 ps                -68.5 ps (YQ)           ``make check-flat-timing``
Flat core_clk skew, SS      101.8 ps (miss)         72.2 ps                 ``make check-flat-clocks``
Flat core_clk insertion SS  523.0 ps                481.3 ps                ``make check-flat-clocks``
Flat lane clock skew, SS    48.5 ps                 30.3 ps                 ``make check-flat-clocks``
SLVT share                  1.3%                    1.9%                    ``make check-slvt``
==========================  ======================  ======================  ==========================

5 Open
======

* Top slew at ``u_lane_yq/rd_count[1]`` (``dsk_top:electrical``):
  81.7 ps at FF against 70 ps after the repair round (T4e, section 3.4).
* Flat timing (``flat_timing``): -9.3 ps on T4e into lane YQ's regfile
  read address from ``rd_count[21]``.
* The repair round is not yet part of ``make signoff``.
* Top IR drop (``dsk_top:ir``): a ``tool:`` row, section 3.1. The own
  check passes on T4.
* ``make signoff`` in one invocation from a clean checkout, the release
  and ``signoff run --release`` have not been run.
