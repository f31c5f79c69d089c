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
  these commits change, so every step ran on the files of 56a9078. The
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
   checks          CHECKS_TIME  FAIL (status 2), check-flat-timing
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

RELEASE_VERDICTS

5 What was not run
==================

NOT_RUN
