.. ==========================================================================
.. r13_t12_release.rst
.. The slip interrupt ECO and the release run of release 1.2
.. ==========================================================================

==============================================================
T11i to T12i: the Slip Interrupt ECO and Release 1.2
==============================================================

1 Runs
======

Release 1.2 adds the slip interrupt (specification, section 10) as a
layout ECO on release 1.1's routed top, and times the lane clock's duty
cycle of 45% to 55% (interface datasheet, section 5.3).

* T11i is the ECO developed on T11e's database, the top of release 1.1
  after its repair round, in the working build folder, which held the
  databases of the release run of 1.1. Its last trial is the script of
  commit 3f3065b, signed off at commit 459d11d, whose record rows it wrote
  (``signoff run signoff/dsk_top_eco.toml --record -j 4``).
* The lane of 1.1 under the duty-cycle constraint was signed off in the
  same build folder (``dsk_lane_eco``, SIGNOFF PASS, 29 passed, with
  ``--record``).
* R13 (the lane), T12 (the top's flow), T12e (the top after its repair
  round) and T12i (the ECO'd top) are the release run: one ``make
  signoff`` and one ``make handoff`` from an empty build folder on a clean
  clone beside the locked limits. ``make signoff`` started at commit
  a44b15b at 15:42:18. Commit 3f3065b, which changes only the ECO script
  and the specification, was pulled into the clone at 16:31, before any
  step that reads either. Commit 459d11d, which adds the top's record
  rows and README lines, was pulled at 17:25, before the top's sign-off.
  Every step therefore ran on the files of 459d11d. The flow is pinned to
  12 threads, the lane's sign-off to 3 jobs and the top's to 10.

The summary of ``make signoff`` follows.

.. code-block:: text

   make signoff: 459d11d, flow threads 12, sign-off jobs 3 (lane) and 10 (top)
   lane-flow       0:49  pass
   lane-views      0:01  pass
   eco-synth       0:00  pass
   lane-signoff    0:33  SIGNOFF PASS dsk_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   top-flow        0:39  pass
   top-eco         0:16  pass
   top-irq-eco     0:19  pass
   top-signoff     0:27  SIGNOFF OPEN dsk_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   top-ir          0:02  pass
   checks          0:14  FAIL (status 2)
   scan-sims       0:05  pass
   total           2:36

The first heading line names the commit at the summary, after both pulls.
The lane's flow took 49 min against 43 in 1.1's release run, because the
last ECO trials and the top's record run (``-j 4``) ran beside it.
``checks`` failed on ``check-flat-clocks``: the lane clocks' falling-edge
source latency of the duty-cycle constraint (88.9 ps) counted as 127.9 ps
of skew at the regfile write clocks. The check leaves source latency out
of insertion since commit 7da7222, and ``make eco-checks`` ran again in
the clone after that commit (section 5).

2 ECO trials on T11e
====================

The ECO script (``flow/scripts/top_irq_eco.tcl``) reached its last form in
six trials on T11e's database. Each fault below was found by sign-off or
the router and fixed in the script, not by hand.

============================================  ======================================================
Seen                                          Fix
============================================  ======================================================
Yosys: cannot add cell ``irq_eco_any``,       New nets are named ``u_ahb/irq_*``, new cells
a signal of that name exists (equiv,          ``u_ahb/irq_eco_*``
frozen); 20 nets without parasitics, the
extractor's names colliding
Hold at SS -3.6 ps, ``error_second`` to       Delay cells wherever the placement estimate gives
``irq_enable[0]`` SI, estimated at +57 ps     less than 30 ps (was 10), and at ``data_index[0]`` SI
Clock slew 62.9 ps at TT on the four          ``ICGx2`` placed among its four registers
``IRQ_ENABLE`` registers (limit 60)
Equivalence: ``irq_enable[3:0]`` differ from  The write strobe keeps the RTL's stall term, which
the resynthesized netlist                     no reachable state sets
``hwdata[2]`` 322 ps of slew at SS            A ``BUFx2`` on each hwdata bit beside its input
(limit 320); with the AND gates moved to      buffer, and the AND gates beside their registers
the input buffers, the reset net's 14 pins
reached 382 ps
``DRT-1231`` (no access point) at             The wires of every start cell that abuts a new
``g_out[0].u_out/data_stage[16]`` D, a net    cell are routed again (183 to 195 cells, about 400
that the ECO had not touched                  nets)
============================================  ======================================================

An edit of the script while a trial ran was read by OpenROAD part way
through (``invalid command name "-----"``), so every later trial ran from
a copy of the script.

3 The ECO
=========

T11i adds 50 cells and moves none. The script fails if a start cell moves.
The frozen comparison printed the following.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 40 s
           pass placement: 0 changes
           pass outline: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: pins: frozen.except allows 1 changes
           note: pin_order: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 6 changes
   figures: cells_added=50 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=366

The table gives the ECO's targets against T11i.

============================  ===========================  ===================
Target                        Bar                          T11i
============================  ===========================  ===================
``cells_moved``               0                            0
``cells_added``               at most 80 (plan: 40)        50
``cells_removed``             given                        0
``cells_resized``             given                        0
``nets_rerouted``             given                        366
ECO stage and its sign-off    within one hour              19 min and 27 min (T12i)
============================  ===========================  ===================

The router's own log counts 400 nets whose wires were destroyed, the
changed nets and those of the cells that abut the new ones; sign-off
counts 366 nets whose wiring differs from T11e's. The detailed router
ended each trial with no violation after five or six passes.

4 Before and after
==================

The table compares T11i with T11e (release 1.1's top); both are signed
off with the same limits and the same lane views.

===========================================  =============  =============
Figure                                       T11e           T11i
===========================================  =============  =============
Setup at SS, func                            +7.085 ps      +7.276 ps
Hold at FF                                   +6.114 ps      +6.350 ps
Hold at SS                                   +28.2 ps       +25.2 ps
Setup at SS, shift                           +398.7 ps      +398.8 ps
Clock slew at TT                             36.469 ps      36.467 ps
``hclk`` mean arrival at SS                  253.4 ps       258.0 ps
Registers                                    3,881          3,886
Cells placed (logic, flops, buffers)         25,580         25,630
Cell area                                    3,638.32 um2   3,644.66 um2
Wire length                                  145,138 um     146,655 um
Power at TT, ``test=workload``               253.942 mW     253.946 mW
Static drop, sign-off (VSS)                  3.1119%        3.1119%
Bench runs                                   11             12
Coverage, lines and branches                 99.8, 99.5%    99.8, 99.5%
Mutants, all and control                     93.3%, 90.0%   93.3%, 90.0%
===========================================  =============  =============

The block's cells rise by 27 in all-level logic cells and by 50 placed
cells in the top; the lane does not change (R13 equals R12).

5 Release run
=============

R13 and T12i repeat R12 and T11i exactly: the final netlists of the lane,
of the top after its repair round and of the ECO'd top, and the ECO'd
top's DEF, have the same checksums in both builds, and the ECO placed the
same 50 cells with 183 abutting start cells and 400 nets routed again.

=========================================  ==========================================================
Run                                        Verdict
=========================================  ==========================================================
R13, ``dsk_lane_eco``                      SIGNOFF PASS, 30 passed; record 21 of 21
R13, ``dsk_lane_eco --release``            SIGNOFF PASS, 30 passed
T12i, ``dsk_top_eco``                      SIGNOFF OPEN, 30 passed; open: ir (3.1119% on VSS); record
                                           22 of 22
T12i, ``dsk_top_eco --release``            Not finished at these records; ``ir`` failed (open row)
``make eco-check-top-ir``                  1.50% VDD, 1.56% VSS (at most 2.5%)
``make eco-scan-sims``                     20 chains, 27,650 flops; chain 18 439 flops, parity 1; the
                                           cut chain fails as required
``make eco-checks``, after 7da7222         Passed: Gray buses, latency, SLVT, channels, four-state
                                           reset with ``hirq``, flat timing (func and shift), flat
                                           RAM hold, flat clocks. ``check-ram-enable`` cannot run:
                                           its Verilator build lacks the include folder of the new
                                           ``irq`` run. The Farrow and capture gate checks and
                                           ``check-converter`` did not run after it
``make handoff``                           PASS, 20 files, runs R13 and T12i
=========================================  ==========================================================

The hand-off's checksums follow.

.. code-block:: text

   a71b6539cff9dd8992fc8a90879b5d21bbac965b30fa8e0cc0c703142a52dacc  dsk_lane/dsk_lane.lef
   284ddd6e074990187a6ae6682989985e6afb275e4b3b983f65ee304283c75ef5  dsk_lane/dsk_lane.v
   b638f663ae0126553ddcf04c851b65e6ac21d3856da8c4435ef98f319f7724a9  dsk_lane/dsk_lane_slow.lib
   7c501a379765de2dbcc241612ecfafe3a174ee2df76278fb083fb98095659c93  dsk_lane/dsk_lane_slow_clocks.tcl
   4cb7b2eb79ef283c9673fa3b36a5b25b7f4f6c2f06a5865aa2c1e104be42092e  dsk_lane/dsk_lane_typical.lib
   1988c1fc5769fec1bc5a2963032b0f49ae8bdf26ec560c4faa4ab95ff55716f7  dsk_lane/dsk_lane_typical_clocks.tcl
   57cc404fd7ce38d8beec06634b435df347889de46ac1b5f5fb812aab008ced79  dsk_lane/dsk_lane_fast.lib
   66a3cdfa86d55f3df81b13052773757a93ef4cde3003cae8eee378d02f8dfd01  dsk_lane/dsk_lane_fast_clocks.tcl
   aeeb6d3422c336942ba7b9a35c23c817af80e0cdf6ca51e2d73a4861de23da17  dsk_lane/dsk_lane_func.sdc
   da16083822e32445d3b3d2cb601083eec2ed4e1112aded7a46f90224d2d55080  dsk_lane/dsk_lane_shift.sdc
   3515172b529d6ca85706f9ef304a61b05b934acd1243599917f84d1ae8edca18  dsk_lane/dsk_lane_SS.spef
   3515172b529d6ca85706f9ef304a61b05b934acd1243599917f84d1ae8edca18  dsk_lane/dsk_lane_TT.spef
   3515172b529d6ca85706f9ef304a61b05b934acd1243599917f84d1ae8edca18  dsk_lane/dsk_lane_FF.spef
   a7b35ea547305ba71530d6f82f5a2d88e54c7ba89ae324b2f6ba1eabc43b5f75  dsk_top/dsk_top.gds
   29815d9903eba6b217ffa8bbaec5d3bbc9887a0b5fb3510084a844cd8ba0a13f  dsk_top/dsk_top.v
   71a7688910ba9a467b715d447a2548458aa5145830c76feb85256b8c9fd2e7e3  dsk_top/dsk_top_func.sdc
   3da478cc7c86857d128a00ba6166a0b392750cecd0238939034c262aef7612f3  dsk_top/dsk_top_shift.sdc
   42f503d181cbda145d1eb1dd6c50087929708138341956c7a59c9826f0c3f382  dsk_top/dsk_top_SS.spef
   42f503d181cbda145d1eb1dd6c50087929708138341956c7a59c9826f0c3f382  dsk_top/dsk_top_TT.spef
   42f503d181cbda145d1eb1dd6c50087929708138341956c7a59c9826f0c3f382  dsk_top/dsk_top_FF.spef

6 What was not run
==================

No trial of the ECO ran on a database other than T11e's and T12e's, which
are equal. The flat timing of the patched constraints was measured on
T11e with R12's lane (interface datasheet, section 5.3, and the
integration notes); on T12i it is part of ``make eco-checks``. The
latency bounds of ``hirq`` after a slip are derived, not measured: the
bench sees only ``COMMIT`` to ``hirq`` (at most 8 cycles against 12) and
the core reset (5 against 10).

