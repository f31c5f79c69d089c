.. ==========================================================================
.. r2_r3_lane_signoff.rst
.. Lane sign-off runs after the first routing
.. ==========================================================================

=======================================
R2 and R3: Lane Sign-off at 889 ps
=======================================

1 Runs
======

Both runs took the lane from its RTL (commit 9cc09e6, the sub-filter as
first written) through synthesis, floorplan, placement, clock tree, routing,
fill, the final report and the GDS on 8 threads, and then through
``signoff run signoff/dsk_lane.toml``. R2 carried the fixes for the misses
that sign-off found on R1, and was run before they were committed. R3 is
the same flow with the regfile power straps at 0.54 um and a setup margin
of 5 ps in repair, as committed in 6cd0446, built from an empty build
folder. R3 took 58 minutes in detailed routing and about 1 h 50 min from
synthesis to the views.

R3 is the lane's hand-off: its GDS, LEF, Liberty and netlist feed the top
of run T2. A scripted slew repair on the R3 database (section 4) did not
converge in this first trial.

2 Clock tree
============

Each clock has a BUFx12 LVT tree with its wires estimated on M5. The tree
builder puts every clock gate on a macro tree of its own, with a chain of
delay buffers at the root of each gated and ungated tree, and left the
ungated ``core_clk`` registers 40 ps late and some gated trees 30 ps late
at SS. The repair stage after the tree (``lane_cts_repair.tcl``) therefore
levels every tree to the clock's mean arrival by taking out or adding
delay buffers at its root, hangs each regfile clock pin on its own chain
of buffers 30 ps ahead of the mean, and hangs again any leaf that lies more
than 40 ps from the mean (25 ps where it clocks a port register). The
ungated ``u_write/capture_valid`` register was one such leaf, 75 ps late on
a 150 um wire.

The table gives the mean insertion delay from the lane's clock ports to its
registers, the spread of the registers' arrivals at SS without derates, and
the worst register clock pin slew at TT, from the flow's clock report and
from sign-off.

=========  ==========  ==========  ==========  ===============
Run        core_clk    lane_clk    Skew        Clock pin slew
           SS (ps)     SS (ps)     (ps)        TT (ps)
=========  ==========  ==========  ==========  ===============
R1         280.2       192.6       66.6        65.0
R2         279.7       192.4       57.6        49.5
R3         288.0       193.8       72.1        25.2
=========  ==========  ==========  ==========  ===============

3 Misses and fixes up to R3
===========================

The first sign-off run, on R1, failed six classes beyond the pending rows
that no longer applied. Its lines and the fixes are the following.

* ``slack``: ``setup/shift/SS: -4.6012 ns``, ``wr_start to
  u_write/u_start_sync/meta``, and ``recovery/shift/SS`` from ``core_rst_n``
  to ``u_write/u_reset_sync/held``. Both inputs cross into ``lane_clk``
  synchronizers under the 800 ps bound, and the shift constraints gave them
  half the 10 ns period as input delay. They now keep their functional
  budget of 250 ps in both modes (``constraints/dsk_lane_shift.sdc`` and
  the two ``[[timing.port]]`` entries).
* ``clocks``: ``slew/func/TT: 65.042 ps (at most 60),
  u_write/capture_valid$_DFF_P_/CLK``. The leaf repair had moved the
  register's repeater, which still drove the long wire. A leaf of one or
  two registers now has its registers hung themselves.
* ``electrical``: ``port_buffers: 4 ports meet logic with no buffer``,
  ``scan_out[0]`` to ``[3]``. The chains are stitched after the port
  buffers, so a BUFx4f is put at each ``scan_out`` before the tree
  (``lane_cts.tcl``).
* ``structure``: ``constant_output``, ``lane_status[15]``, ``[6]`` and
  ``[7]``. These bits are tied to 0 by the RTL and are listed under
  ``[[allow]]``.
* ``ir``: ``drop/VDD: 1.4274 %`` at ``u_ram_a/u_regfile`` and ``drop/VSS:
  1.3389 %`` at ``u_ram_b/u_regfile``. The regfiles' supply pins are M4
  rails, which the lane's M5 straps at a 5.4 um pitch reached at few
  points. The regfile grid got M5 straps of its own at 1.08 um in R2,
  which left ``drop/VDD: 0.51286 %`` (3.59 mV), and at 0.54 um in R3,
  which leaves ``drop/VDD: 0.347 % (at most 0.5), 2.43 mV``.
* ``gatesim``: ``test=delays`` and ``test=estimator`` failed from every
  start at the top's ``LAG_1`` to ``LAG_3`` registers (``reads 0x1cff0000,
  expected 0x00000000 under mask 0x1fff00ff``). The estimator's last eps
  and L* registers had no reset; they reset since commit 8d7de65. R3's
  gate simulation passes all eight runs from all four starts, on the
  synthesized and the final netlist.

4 Slew repair on the routed lane
================================

R3's sign-off run failed one class, with every other check passing:

::

   FAIL  electrical
         fail slew/func/SS | 28 pins over; worst u_window/_09732_/C 0.3427 ns (at most 0.32)
         fail slew/func/FF | 32 pins over; worst u_window/_09732_/C 0.365 ns (at most 0.32)

All 32 pins hang on one net, a BUFx10 placement buffer
(``u_window/place6110``) driving 88 loads. The flow last repaired slew on
global routes, where the net met the limit.

The stage ``lane-eco`` (``flow/scripts/lane_eco.tcl``) reads the routed
database with its extracted parasitics at both corners and runs
``repair_design`` with a 5% margin. It found this one net (``RSZ-0034
Found 1 slew violations``) and split it with one buffer, which legalized
0.2 um from its spot, and only the two changed nets lost their wires.
Detailed routing then went over the whole lane again: 61 violations after
its first pass, 101 after the second and 94 after the third, at about ten
minutes a pass, so it was stopped, and the slew miss stays open in
``signoff/pending``. The router's report of those violations was not
written before the stop, so their cause is not known. The next trial
writes it at every pass, or repairs the net in the flow before detailed
routing with a slew margin.

5 Results
=========

The figures are sign-off's, from the routed and filled layout with
extracted parasitics at each corner, each from a whole run. The router's
own report and the ASAP7 deck (rules that stock blocks do not break) found
no violation in any run.

==========================  ==========  ==========  ==========
Figure                      R1          R2          R3
==========================  ==========  ==========  ==========
Cell area (um2)             7,713       8,039       8,070
Setup WNS, func SS (ps)     +8.0        +1.9        +12.8
Setup TNS, func SS (ps)     0           0           0
Hold, func SS (ps)          +13.6       +9.9        +37.0
Hold, func FF (ps)          +2.5        +1.6        +9.7
Setup, shift SS (ps)        -4,601      +123        +204
Global route overflow       0           0           0
IR drop VDD                 1.43%       0.51%       0.35%
Power, TT (mW)              57.8        59.0        59.2
Max slew, FF (ns)           not kept    not kept    0.365
Verdict                     FAIL        FAIL        FAIL, OPEN
==========================  ==========  ==========  ==========

Setup at SS is bound by the sub-filter's eight-term sums
(``u_subfilter/sub``), as at placement. Hold at FF is bound by a scan
shift path into ``u_horner_0/partial[45]``. R3's first verdict, FAIL, counts
besides the slew every pending row that no longer applied: the lane's rows
were written before its first routing, and sign-off fails a row under
which nothing fails. Run again on the same database with the slew as its
only pending row (commit 2bfed6a), it ended ``SIGNOFF OPEN dsk_lane (not
signed off): 28 passed; open: electrical``.

6 Open and not run
==================

* The slew miss of section 4 (``electrical``), which keeps the lane OPEN.
* The lane's routed utilization is 58.4% of its core (``make
  check-channels``) against the target of 54%. The outline was sized at
  54% from the synthesized area; the clock trees and the hold repair of
  the scan shift paths (about 6,900 buffers at the tree stage) added the
  rest.
* Equivalence rests on random simulation for 351 of 19,375 compare points
  (``u_subfilter.sub``), as sign-off notes; the rest is proved.
* Mutant survivors: one of 30 overall (a restart offset of two words,
  which the interface allows) and three of 20 in control logic (the
  lane's ``delay`` held while inactive, the capture enable inverted
  during reset, and the Farrow clock enable held open, the last two
  costing power only).
