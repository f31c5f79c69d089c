.. ==========================================================================
.. t6w_signoff.rst
.. Hold window at the lane chains and sign-off of T6w
.. ==========================================================================

=====================================================
T6w: Hold Window at the Lane Chains and Sign-off
=====================================================

1 Run
=====

T6w is one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 6"`` from a clean
checkout of commit 1df3f6d, started at 17:49. Its build folder held the
lane of R7 with its derated views and the routed top of T6, both from T6's
build. Their content stamps matched the checkout, so the lane's flow, the
views and the top's flow were not run again, and the invocation ran the
top's repair round (``make top-eco``), both sign-off runs, the project
checks and the shift simulations. An empty build folder would have added
the lane's flow (1 h 49 min in R7) and the top's flow (1 h 50 min in T6).

During the repair round the checkout was moved on to commit e52a055,
which changes only the database that ``make checks``, the top's shift
simulation and ``make handoff`` read: the repair round's (variant
``eco``), which sign-off reads, where they had read the routed top before
it. The sign-off runs, checks and simulations all ran at e52a055.

==========================  ==========  ==========
Step                        Start       Wall time
==========================  ==========  ==========
Lane sign-off (R7)          17:49       36 min
Top repair round (T6w)      17:49       65 min
Top sign-off                18:55       73 min
Project checks              20:08       34 min
Shift simulations           20:42       14 min
==========================  ==========  ==========

2 Hold Window at the Lane Chains
================================

T6e missed hold at FF by -6.7 to -9.5 ps at the four lane clock chains'
``scan_in`` pins, with 19.4 to 25.6 ps of setup at SS (``r7_t5_t6.rst``,
section 5). Each path carried seven RVT BUFx2, and one more BUFx2 costs
28.3 ps at SS for 11.2 ps at FF, so ``hold_mend`` stopped at its setup
guard. In the kit's Liberty at 0.6 fF, a BUFx2's delay grows 2.10 times
from FF to SS in RVT, 1.92 times in LVT and 1.79 times in SLVT. Moving the
same hold into SLVT therefore frees setup.

``flow/scripts/hold_window.tcl``, the last step of the repair round,
takes each lane pin that misses hold and has less setup than the guard.
The one-load buffers on its worst hold path become SLVT BUFx2, SLVT BUFx2
are added at the pin while the setup floor (8 ps) allows, and single
buffers go back to LVT and then RVT for the last picoseconds. Tried
first on T6e's routed database, it gave +5.0 to +11.7 ps of hold and 18.9
to 32.4 ps of setup at the four pins. In T6w's repair round, on T6's
routed top, the same pins took 28 swaps and 17 added buffers.

The table gives each pin's slack before and after the step in T6w's
repair round, by the round's own timing on the lane views.

========================  ===============  ===============  =============  =============
Pin                       Hold FF before   Hold FF after    Setup SS       Setup SS
                                                            before         after
========================  ===============  ===============  =============  =============
``u_lane_xi/scan_in[0]``  -9.5 ps          +12.6 ps         +25.6 ps       +17.3 ps
``u_lane_xq/scan_in[0]``  -6.8 ps          +6.2 ps          +19.7 ps       +30.4 ps
``u_lane_yi/scan_in[0]``  -6.7 ps          +6.4 ps          +19.4 ps       +29.7 ps
``u_lane_yq/scan_in[0]``  -7.5 ps          +5.8 ps          +21.2 ps       +30.9 ps
========================  ===============  ===============  =============  =============

The SLVT share of the top went from 0.4% to 0.5% of its cells (52 SLVT
BUFx2 in the netlist, ``make check-slvt``).

3 Repair Round
==============

The round repaired 16 nets for slew with 17 buffers and 2 setup
endpoints, put 12 delay cells at lane pins (``hold_mend``) and ran the
hold window above: 76 cells new or resized and 110 nets routed again.
The detailed router went from 407 violations to 0 in seven passes (407,
88, 89, 6, 2, 2, 0). The flow's final report of the round:

.. code-block:: text

   Check  Corner   Worst ps     Total ps    Failing  Worst path
   setup  slow          4.5          0.0          0  u_start/rd_count[24]$_DFF_P_/QN -> u_lane_yq/rd_count[3]
   setup  fast        132.9          0.0          0  scan_in[0] -> u_lane_xi/scan_in[0]
   hold   slow         30.7          0.0          0  u_ahb/realignments[15]$_SDFF_PP0_/QN -> u_ahb/commit_count[11]$_SDFFE_PP0P_/SI
   hold   fast          5.1          0.0          0  adc0_data[97] -> u_lane_xi/adc_data[97]

4 Sign-off
==========

The lane's sign-off run passes as R7's did. Its ``lock`` check had
nothing to compare in the run's checkout, which has no lock folder
beside it.

.. code-block:: text

   SIGNOFF PASS dsk_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's run within the invocation failed only ``record``: the cell area
of 3,841.1 um2 lay outside 2% of the 3,681 um2 that ``runs/signoff.csv``
held from T4e, since T6's hold mend put 3,490 delay cells at lane pins
where T4's put far fewer. Every timing, clock, slew, routing, DRC, LVS,
equivalence and function check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 676 s
   PASS  clocks       16 of 16 items passed, 1105 s
   PASS  electrical   13 of 13 items passed, 674 s
   PASS  drc          3 of 3 items passed, 4374 s
   OPEN  ir           1 of 2 items passed, 1800 s
   FAIL  record       21 of 22 items passed, 0 s
           fail cell_area_um2: 3841.1, recorded as 3681 (within 73.6)
   SIGNOFF FAIL dsk_top (not signed off): 27 passed; failed: record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

A second top sign-off of the same database with ``--record`` (20:09 to
21:27, beside the checks) wrote the run's figures to ``runs/signoff.csv``
and gave every other check the same verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4346 s
   SIGNOFF OPEN dsk_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``ir`` row is the ``tool:`` row of ``signoff/pending``: sign-off draws
each lane's whole current at one terminal in its centre and reads 3.12%
on ``VSS`` there (2.00% on ``VDD``), as on T4 and T5e. The project's own
check, with each lane's current on its M6 pins, reads 1.26% and 1.53%
against 2.5% (section 5).

The table compares the top's sign-off figures with T5e's.

==========================  ======================  ======================
Figure                      T5e                     T6w
==========================  ======================  ======================
Setup, func, SS             +3.7 ps (nominal        +4.5 ps, ``rd_count[24]``
                            views)                  into lane YQ
Setup, shift, SS            +400.3 ps               +404.1 ps
Hold, FF                    -0.075 ps               +3.4 ps, ``adc1_data[93]``
                                                    into lane XQ
Hold, SS                    met                     +28.9 ps
Clock slew, TT              85.9 ps (limit 60)      56.2 ps
Port skew, ``core_clk``     met                     38.0 ps (limit 44.45)
Worst data slew, FF         met                     45.6 ps (limit 70)
IR drop, VDD and VSS        2.00% and 3.12%         2.00% and 3.12%
Power, TT, ``workload``     255.1 mW                255.9 mW
Cell area, top              3,681 um2 (T4e)         3,841.1 um2
Wire length, top            145,996 um (T4e)        148,510 um
Mutants, all and control    93.3% and 90.0%         93.3% and 90.0%
Coverage, lines, branches   99.8% and 99.5%         99.8% and 99.5%
==========================  ======================  ======================

5 Flat Timing and Project Checks
================================

The invocation's ``make checks`` ran on R7 and T6w's repair round. Every
check passed. Flat timing, with both levels' netlists and parasitics and
hold counted from the port's edge, meets in both modes:

.. code-block:: text

   setup, slow corner, mode func: 56644 endpoints
         lane to lane core_clk to core_clk          14.3  u_lane_xi/u_window/window[33]$_DFF_P_/QN -> u_lane_xi/u_subfilter/sub[557]$_DFF_P_/D
         port to lane lane_clk1 to lane_clk1        32.2  adc1_data[103] -> u_lane_xq/u_write/write_data[103]$_DFF_P_/D
         top  to lane core_clk to core_clk          15.1  u_start/rd_count[24]$_DFF_P_/QN -> u_lane_yq/u_ram_b/u_regfile/raddr_in[3]
   hold, fast corner, mode func: 56130 endpoints
         port to lane lane_clk1 to lane_clk1         9.8  scan_in[4] -> u_lane_xq/u_write/write_data[100]$_DFF_P_/SI
         top  to top  core_clk to core_clk           3.0  u_estimator/count[7]$_SDFFCE_PN0P_/QN -> u_estimator/u_profile_ram/u_ram/addr_in[2]
   check_flat_timing: mode func, every class met
   check_flat_timing: mode shift, every class met

The table gives the worst flat figure of each class that missed in
earlier runs.

==============================  ==================  ==================
Class                           R7 and T6e          R7 and T6w
==============================  ==================  ==================
``rd_count`` into lane YQ, SS   +11.1 ps            +15.1 ps
Converter words, SS             +31.2 ps            +31.2 ps
Lane chain ``scan_in``, FF      -4.4 ps             +9.8 ps
Worst hold, FF                  -4.4 ps             +3.0 ps
==============================  ==================  ==================

The other checks gave the following figures. Flat clocks: ``core_clk``
478.9 ps of insertion and 66.8 ps of skew at SS (59.0 ps at FF), the lane
clocks 214.1 ps and 30.3 ps. Gray buses 104.5 ps and 24.3 ps. SLVT 1.9%
of 248,052 cells (top 0.5%). Lane utilization 56.1% and channels 8.08 to
8.15 um. Four-state reset 47 of 47 known. Snapshot RAM enabled in 0 idle
cycles. The top's IR check, with each lane's current on its M6 pins,
1.26% on ``VDD`` and 1.53% on ``VSS`` against 2.5%.

The shift simulations flushed all 4 lane chains (5,944 flops) and all 20
top chains (27,645 flops, through the lanes' final netlist). The bad
input of the shift check (``make scan-sim-cut``) then failed to build:
it cut a chain in a lane stitched again from the placed database, whose
chains the flow had already stitched, and Icarus refused the scan outputs'
two drivers. The invocation therefore ended with an error after every
sign-off run and check had given its verdict. The case now cuts chain 2
in the routed lane, following the chain through buffers and inverters,
and fails as it must on that chain (``FAIL  chain  2  912 flops ...
broken: SI of u_subfilter/sub[365]$_DFF_P_ is not connected``, on R7, after
the invocation).

6 Open
======

* ``signoff run --release`` on the lane, on the same build with the
  bench of commit 83649d6, ended ``SIGNOFF PASS dsk_lane: 28 passed``.
  The top's release run waits for its IR row.
* Top IR drop (``dsk_top:ir``): the ``tool:`` row, 3.12% on ``VSS`` by
  sign-off's one-terminal lane model; 1.53% by the own check. The top's
  verdict stays SIGNOFF OPEN, and release 1.0 with ``signoff run
  --release`` waits for it.
* The run reused R7's lane and T6's routed top through their content
  stamps. No single invocation has yet built both levels from an empty
  build folder and ended with these verdicts; the last that did so was
  R7 and T5 (``r7_t5_t6.rst``).
* The lane's ``lock`` check was not applicable in the run's checkout,
  which has no lock folder beside it. In the working checkout beside the
  locked limits it passes (``signoff run ... --only lock``).
* The top's hold at FF has 3.4 ps of margin (``adc1_data[93]`` into lane
  XQ) and flat hold 3.0 ps (``u_estimator/count[7]`` into the profile
  RAM's address), both under the 4 to 6 ps by which hold inside a block
  can read worse flat than alone.
* Three mutants of the top survive (a Farrow clock enable and the
  snapshot RAM's chip enable stuck on, and ``leaves_range`` at FINE_MIN in
  lane XI). None changes a port. The bench may not observe inside the
  design, the RAM enable fault is caught by ``make check-ram-enable``, the
  specification states no rule for the Farrow gate, and lane XI never
  slews through FINE_MIN at the top, since its target is T_0 alone and
  every change of T_0 realigns it. After T6w the bench's ``delays`` run
  gained checks that fail on that fault in the lanes that do slew; the
  mutation figures did not change (top 93.3% and 90.0%, lane 96.7% and
  85.0%).
