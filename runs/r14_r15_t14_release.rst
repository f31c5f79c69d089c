.. ==========================================================================
.. r14_r15_t14_release.rst
.. The mended crossing, AHB slave and release 1.3's runs
.. ==========================================================================

==============================================================
R14 to T14e: the Port-Level Mends and Release 1.3
==============================================================

1 Runs
======

Release 1.3 mends the port-level defects of release 1.2: both sides of a
lane's crossing now take every reset, a restarted lane rejoins on its
restarted write pointer, the elastic margin's reference is taken on the
running read count, writes right behind a ``COMMIT`` are held,
``hreadyout`` is high in the AHB reset, and the AHB reset flag and the
settings toggle change on different edges (specification, sections 4.2 and
10, interface datasheet, sections 5 and 6). The lane and the top are laid
out again, and the slip interrupt of release 1.2 is now part of the top's
synthesized RTL, so no ECO is applied to a released database.

* R14, T13 and T13e are the first run of the mended RTL: ``make lane-final``
  at commit bf206e2, then one ``make signoff SIGNOFF_FLAGS=--record`` on a
  clean clone at 93e41ae. It served as the trial that found the three
  faults of section 2.
* R15, T14 and T14e are the release run: one ``make signoff
  SIGNOFF_FLAGS=--record`` from an empty build folder on a clean clone,
  started at commit d816955 at 04:23:52. At 05:34, after the top's clock
  tree stage and before any step that reads them, the clone took commits
  up to 56a9078 (documents, the repair round's hold mend of section 2 and
  ``make eco-checks -k``), and ``make eco-source`` ran again at once. The
  lane's flow, views and sign-off and the top's flow read no file that
  these commits change. The repair round and the steps after it ran
  again at ebbc93b (section 1 below), so the release's files are
  ebbc93b's. The
  flow is pinned to 12 threads, the lane's sign-off to 3 jobs and the
  top's to 10.

The summary of the release run follows. The flow's report of T14, the
routed top, showed hold at FF -1.3 ps on a scan input of the output
registers (``g_out[3].u_out/out_data[53]`` SI), which the repair round's
patterns left alone. ``make signoff`` was stopped in the repair round, the
round was given a 5 ps hold mend at every endpoint (commit ebbc93b, which
the clone pulled), and the remaining steps ran from the repair round on
with the step functions of ``scripts/make_signoff.sh``. Times are wall
times; the lane's sign-off and the top's flow ran side by side with a
niced trial run on the same machine.

.. code-block:: text

   make signoff: d816955, flow threads 12, sign-off jobs 3 (lane) and 10 (top)
   lane-flow       0:47  pass
   lane-views      0:02  pass
   lane-signoff    0:41  SIGNOFF PASS dsk_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top-flow        0:55  pass
   top-eco         0:04  stopped (T14 missed hold at FF by 1.3 ps, see below)
   --- the remaining steps, at ebbc93b, by the same step functions ---
   top-eco         0:21  pass
   top-signoff     0:27  SIGNOFF FAIL dsk_top_irq (not signed off): 27 passed; failed: clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   top-ir          0:02  pass (1.16% VDD, 1.46% VSS)
   checks          0:33  FAIL (status 2): check-flat-timing, check-converter (the pending row)
   scan-sims       0:05  pass

2 Faults found by R14 and T13e
==============================

R14 passed the lane's timing (setup +2.3 ps at SS, hold +9.8 ps at FF) but
failed three sign-off checks, and T13e's flat check failed one path. Each
fault was mended in the flow, not by hand.

==========================================  ==========================================================
Seen                                        Mend
==========================================  ==========================================================
``clocks``: 147.4 ps of clock slew at TT    The read side's reset synchronizer sat by the lane reset
on ``u_read/u_lane_reset_sync/meta``        pin, 134 um from its ``core_clk`` leaf driver, on a leaf
(limit 60), port skew 50.6 ps at SS on      whose mean was right. Three bits of ``read_gray`` sat by
``u_pointer/read_gray[6]`` (limit 44.45)    the write side's synchronizer, 80 um from theirs.
                                            ``lane_cts_repair.tcl`` now hangs every register more
                                            than 50 um from its leaf driver, or off its clock's mean
                                            by more than the leaf window, on a matched chain of its
                                            own (R15: seven registers moved by -17 to -48 ps)
``goals``: die 15,014 um2 (at most 15,004)  The outline was derived from the synthesized area, which
                                            the new cells widened to 230.742 um. It is now held at
                                            the frozen 230.58 um (``DSK_LANE_WIDTH``); T13e's die
                                            grew with it to 79,407 um2
``crossings``: ``u_write.running`` matches  Synthesis names the write side's run flag after the port
nothing, ``u_write.write_enable`` unlisted  it drives; the crossing table names ``write_enable``
Flat hold at FF -1.5 ps, ``tap_last`` to    Sign-off read +9.8 ps on that path. The repair round now
``u_tap/beat_marked`` (T13e)                mends hold at the tap link's registers to 15 ps
==========================================  ==========================================================

T13e otherwise passed every timing check of sign-off (setup +7.6 ps at SS,
hold +8.4 ps at FF) and failed only ``levels`` (R14's verdict) and
``goals`` (the die), with ``ir`` open. ``make eco-checks`` stopped at the
flat timing failure, so it now runs with ``-k``; the remaining checks,
run by hand on T13e, passed but for the flat ``core_clk`` skew of 111.9
ps at ``u_lane_xq/u_read/u_lane_reset_sync/meta``, the register that R15
now hangs.

3 Before and after
==================

The table compares release 1.2 (R13 and T12i) with release 1.3 (R15 and
T14e) in sign-off.

=========================================  =============  =============
Figure                                     1.2 (R13,      1.3 (R15,
                                           T12i)          T14e)
=========================================  =============  =============
Lane setup at SS (ps)                      +5.3           +12.2
Lane hold at FF (ps)                       +5.9           +1.2
Lane clock slew at TT (ps)                 58.3           42.7
Lane power at TT (mW)                      57.82          57.83
Lane cell area (um2)                       7,682.3        7,692.5
Lane die (um2)                             15,004         15,004
Top setup at SS (ps)                       +7.3           +0.5
Top hold at FF (ps)                        +6.4           +11.2
Top clock slew at TT (ps)                  36.5           60.4
Block power at TT (mW)                     253.95         254.07
Top cell area (um2)                        3,644.7        3,646.0
Block placed cells                         243,062        243,511
Top wire length (um)                       146,655        146,744
Flat ``core_clk`` skew at SS (ps)          87.1           83.7
Flat ``hclk`` skew at SS (ps)              not measured   12.1
=========================================  =============  =============

4 Release run
=============

The table gives every verdict of the release run and the hand-off.

=========================================  ==========================================================
Run                                        Verdict
=========================================  ==========================================================
R15, ``dsk_lane``                          SIGNOFF PASS, 28 passed; record written (``--record``)
R15, ``dsk_lane --release``                SIGNOFF PASS, 29 passed (after the release run, ``-j 10``)
T14e, ``dsk_top_irq``                      SIGNOFF FAIL, 27 passed; failed: clocks (60.409 ps of slew
                                           at TT on ``u_tap/snapshot_data[0]`` CLK, 6 of 3,886 pins
                                           over 60 ps); open: ir (3.1127% on VSS at lane YQ's
                                           terminal, the ``tool:`` row); record written
``make eco-check-top-ir``                  1.16% VDD, 1.46% VSS (at most 2.5%)
``make eco-scan-sims``                     Lane 4 chains, 5,952 flops; top 20 chains, 27,682 flops;
                                           chain 18 439 flops; the cut chain fails as required
``make eco-checks``                        Passed: Gray buses (278.0 ps, 142.2 ps), latency (12 on
                                           all four), SLVT (1.4%), channels, four-state reset with
                                           ``hirq``, flat timing in shift mode, flat RAM hold
                                           (+11.1 ps), flat clocks (``hclk`` 445 sinks, 12.1 ps),
                                           snapshot RAM enable, Farrow and capture gates, settings
                                           crossing (384 trials, 0 failed). Failed: flat timing in
                                           func mode (hold at FF -0.2 ps, ``u_lane_yi`` scan input
                                           of ``u_window/read_mu[4]``), converter hold cells (1,802
                                           against 690, the pending row)
``check_flat_clocks.tcl`` with             FAIL on ``hclk`` skew (160.8 ps), as required
``late_hclk.tcl``
``make handoff``                           PASS, 20 files, runs R15 and T14e
=========================================  ==========================================================

The converter ports keep setup +149.0 ps at SS and hold +29.0 ps at FF.
The hand-off's checksums follow.

.. code-block:: text

   a71b6539cff9dd8992fc8a90879b5d21bbac965b30fa8e0cc0c703142a52dacc  dsk_lane/dsk_lane.lef
   1155e4f92b07fbe70782c7cc942f5fd7c27baa904d280b1614006e752c381176  dsk_lane/dsk_lane.v
   ae725e83edf4edf8ef257b638e534992a6a8fd945a67900d9b64b26de2f69e1e  dsk_lane/dsk_lane_slow.lib
   2e32f5e7098bef61a268a146904f1f88bd40cc89a99e425701386ee7c5848d58  dsk_lane/dsk_lane_slow_clocks.tcl
   54e2faf625afc793db425c438ddbd3e76527c3b8a3701e439e1213b9b5aca885  dsk_lane/dsk_lane_typical.lib
   dd79c3f6d921b064d94dc893aa2aab25f3271271957faceb9cbe99046b2e3c66  dsk_lane/dsk_lane_typical_clocks.tcl
   b919f986f73616d29cc490257fdbd5929422776d1777ecec017ed2da84a08405  dsk_lane/dsk_lane_fast.lib
   f0984d172cbb92c6ef95d077bfa9f0fbb6019895399edc58d41353475a6b7bbb  dsk_lane/dsk_lane_fast_clocks.tcl
   60101a70a16b175a65f57f47770c2600be092582fba446dab533f2b31a8376e0  dsk_lane/dsk_lane_func.sdc
   da16083822e32445d3b3d2cb601083eec2ed4e1112aded7a46f90224d2d55080  dsk_lane/dsk_lane_shift.sdc
   defd864beb96d3cff54bc4a34539e251b3f84fa14bf4cab166730700e709a018  dsk_lane/dsk_lane_SS.spef
   defd864beb96d3cff54bc4a34539e251b3f84fa14bf4cab166730700e709a018  dsk_lane/dsk_lane_TT.spef
   defd864beb96d3cff54bc4a34539e251b3f84fa14bf4cab166730700e709a018  dsk_lane/dsk_lane_FF.spef
   593865439f7898375af008c4777723fc5d9ef9acdf63e097cdaa64577d1664b8  dsk_top/dsk_top.gds
   770e20fdf369e5901efbdd28e40f38c9613b957b68537e914c6dd40cb8873493  dsk_top/dsk_top.v
   71a7688910ba9a467b715d447a2548458aa5145830c76feb85256b8c9fd2e7e3  dsk_top/dsk_top_func.sdc
   3da478cc7c86857d128a00ba6166a0b392750cecd0238939034c262aef7612f3  dsk_top/dsk_top_shift.sdc
   2e1b39218a5b8f818c7661eb7d9736c719d71744229e94d73b48f6efebee4735  dsk_top/dsk_top_SS.spef
   2e1b39218a5b8f818c7661eb7d9736c719d71744229e94d73b48f6efebee4735  dsk_top/dsk_top_TT.spef
   2e1b39218a5b8f818c7661eb7d9736c719d71744229e94d73b48f6efebee4735  dsk_top/dsk_top_FF.spef

5 What was not run
==================

The clock slew of the top was not mended: a faster or split leaf on the
``u_tap`` gate's tree needs another repair round and a sign-off run of
the top, which did not fit in this release. The flat hold miss inside
lane YI needs a larger hold margin in the lane's repair and a new lane.
The top did not run ``signoff run --release``. The bad inputs of every
check (``make check-cases``) were not run on R15 and T14e, except the new
``hclk`` case of the flat clock check above and the settings crossing's
case, which failed as required. The rows of the interface datasheet's
section 8 marked none are shown by no testbench run; their outcomes and
the figures of sections 4.3, 5 and 6 come from the RTL and from throwaway
simulations of the shared RTL at commit cf83948, which are not kept.
T13e ran on R14's wider lane, so its figures show the trial, not a
release.
