.. ==========================================================================
.. r11_t10_release.rst
.. The release run of release 1.1
.. ==========================================================================

==============================================================
R11 to T11e: the Release Run of Release 1.1
==============================================================

1 Runs
======

Two invocations of one ``make signoff`` followed by one ``make handoff``,
in one command, ran each from a clean clone placed beside the locked
limits (the lock copied in left the checkout unchanged), with ``build/``
linked to a new, empty folder. The flow is pinned to 12 threads, the
lane's sign-off to 3 jobs and the top's to 10, and the steps run as
``scripts/make_signoff.sh`` arranges them (run record R9 and T8e, section
1).

* R11 (the lane), T10 (the top's flow) and T10e (the top after its repair
  round), from commit 458c283, from 02:08:27 to 06:08:26. Its hand-off
  named the runs of the run table at that commit, and the machine was
  shut down during the top's ``signoff run --release``, which gave no
  verdict.
* R12, T11 and T11e, the release run, from commit f6944a2, from 06:41:12
  to 08:37:01. Against 458c283, f6944a2 changes the converter check's bar
  (``mk/checks.mk``), the top's recorded figures (``runs/signoff.csv``),
  ``signoff/pending`` and documents; no input of the flow changed. R12,
  T11 and T11e repeat R11, T10 and T10e exactly: every sign-off and
  project-check figure that this record gives is equal in both, so its
  figures serve both.

Beside the first invocation ran run T9p (the top to its tree stage at 3
threads, section 8) from 02:10 to about 02:50, and from 04:50 the lane's
``signoff run --release`` (3 jobs) beside the top's repair round and
sign-off. Beside the release run ran one ``.ci/run`` on a clean clone
with an empty home folder, from 06:43 to 07:00 (it passed), and from
07:57 to 08:27 the lane's ``signoff run --release`` (3 jobs) beside the
top's flow and repair round.

2 Wall Times
============

=========================  =====================  =====================  =====================
Step                       R9 and T8e (1.0)       R11 and T10e           R12 and T11e (release)
=========================  =====================  =====================  =====================
Lane flow                  38.8 min               76.1 min               42.6 min
Lane views                 1.9 min                3.4 min                2.0 min
Lane sign-off              29.6 min, 3 jobs       68.5 min, 3 jobs       31.4 min, 3 jobs
Top flow                   34.1 min               78.0 min               33.7 min
Top repair round           17.0 min               34.1 min               16.0 min
Top sign-off               19.4 min, 10 jobs      43.7 min, 10 jobs      19.6 min, 10 jobs
Project checks             16.3 min               48.0 min               20.1 min
Shift simulations          3.7 min                10.2 min               4.0 min
Top drop check             1.8 min                4.5 min                1.8 min
Hand-off                   7 s                    14 s                   7 s
Whole invocation           1 h 53 min             4 h 0 min              1 h 56 min
=========================  =====================  =====================  =====================

R11 and T10e took about twice R9's time in every step; R12 and T11e,
with the same results to the last digit, took about R9's time, and
release 1.1 costs 3 minutes more than 1.0 in all. The two invocations
ran on two machines of the same kind (15 cores, 47 GB), as R8 and R9 did
(run record R9 and T8e, section 2); with equal results, the difference is
the machine's and not the design's. The results are not affected: R11 gives
R10's sign-off figures to the last digit but its wire length (241,965 um
against 241,970 um), and T10e's converter figures equal T9's.

3 Results
=========

``build/steps/summary.txt`` of the release run reads as follows.

::

    make signoff: f6944a2, flow threads 12, sign-off jobs 3 (lane) and 10 (top)
    lane-flow       0:42  pass
    lane-views      0:01  pass
    lane-signoff    0:31  SIGNOFF PASS dsk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    top-flow        0:33  pass
    top-eco         0:16  pass
    top-signoff     0:19  SIGNOFF OPEN dsk_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    top-ir          0:01  pass
    checks          0:20  FAIL (status 2)
    scan-sims       0:04  pass
    total           1:55

``make signoff`` ended with status 2, from the checks, which failed on
``check-converter`` alone (section 5). The first invocation's summary
differed only in its times and in the top's ``record``, which failed
there on two figures that moved down by more than 2%: cell area 3,638.3
um2 against 3,841.1 um2 and wire length 145,138 um against 148,510 um.
``signoff run signoff/dsk_top.toml --only placement,routing --record`` on
that build renewed them in ``runs/signoff.csv`` (commit bb1c581), and
T11e's ``record`` passes against them. The repair round changed 25 cells,
routed 44 nets again and ended with no router violation.

Before and after, from R9 and T8e (release 1.0) to R12 and T11e. Cell
counts are sign-off's placed cells, without fill and taps; for 1.0 they
come from sign-off's ``placement`` group run on the rebuilt R9r and T8r,
whose cell areas equal R9's and T8e's.

=========================================  ======================  =========================  ================
Figure                                     1.0 (R9, T8e)           1.1 (R12, T11e)            Change
=========================================  ======================  =========================  ================
Cells, lane (each)                         54,836                  54,358                     -478
Cells, top                                 28,709                  25,580                     -3,129
Cells, block (top and four lanes)          248,053                 243,012                    -5,041 (-2.0%)
Cell area, lane (each)                     7,721.9 um2             7,682.2 um2                -39.7 um2
Cell area, top                             3,840.9 um2             3,638.3 um2                -202.6 um2
Cell area, block                           34,728.5 um2            34,367.1 um2               -361.4 um2 (-1.0%)
Power at TT, ``test=workload``, lane       58.0 mW                 57.8 mW                    -0.2 mW
Power at TT, ``test=workload``, block      255.8 mW                253.9 mW                   -1.9 mW (-0.7%)
Converter hold cells, top                  4,104                   1,311                      -2,793
Converter hold cells, lanes                2,800                   512                        -2,288
Converter hold cells, all                  6,904                   1,823 (26.4%)              -5,081
Converter setup, SS, flat                  +32.5 ps                +150.7 ps
Converter hold, FF, flat, from the edge    +11.2 ps                +28.4 ps
Converter hold, SS, flat, from the edge    +68.7 ps                +75.1 ps
Capture registers, SS (XI)                 208.8 to 213.5 ps       76.6 to 90.8 ps
Capture registers, FF (XI)                 117.6 to 121.2 ps       43.5 to 52.0 ps
Other write side, SS (XI)                  187.6 to 191.7 ps       107.4 to 128.8 ps
Other write side, FF (XI)                  119.7 to 123.3 ps       61.9 to 75.4 ps
Regfile write clocks, SS (XI)              183.3 to 197.9 ps       110.2 to 115.5 ps (fall)
Lane clock skew over its sinks, SS         30.3 ps                 52.3 ps
Flat hold at FF into the estimator's RAMs  +1.6 ps                 +20.1 ps (margin 10 ps)
Lane sign-off: setup SS, hold FF           +14.2 ps, +8.3 ps       +5.3 ps, +5.9 ps
Top sign-off: setup SS, hold FF            +4.5 ps, +3.4 ps        +7.1 ps, +6.1 ps
Shift setup at SS, lane and top            +122.0 ps, +402.9 ps    +47.1 ps, +398.7 ps
Clock slew at TT, lane and top             27.1 ps, 54.4 ps        58.3 ps, 36.5 ps
Port skew at TT, lane and top              6.7 ps, 37.5 ps         26.0 ps, 26.5 ps
Wire length, lane and top                  234,210 um, 148,510 um  241,965 um, 145,138 um
Static drop, lane                          0.38%                   0.38%
Static drop, top, sign-off                 3.12% ``VSS``           3.11% ``VSS``, open        ``tool:`` row
Wall time of the invocation                1 h 53 min              1 h 56 min                 +3 min
=========================================  ======================  =========================  ================

The lane clock figures are the latest rise arrival from the block's port,
flat (``make check-converter``); the other three lanes lie within 0.2 ps
of XI. The converter hold cells are counted as ``make check-converter``
counts now, with a port buffer that is an HB delay cell as hold delay
(run record R10 and T9, section 7).

The top's worst setup path is ``u_start/wr_start[0]`` to lane YQ's
``wr_start`` at +7.1 ps; its worst hold at FF is the estimator's
``u_update/difference[1]`` into ``g_out[3].u_out/out_data[52]`` (a shift
input) at +6.1 ps, and at SS ``tap_data[32]`` at +28.2 ps. Coverage and
mutants are 1.0's: lane 98.9% and 98.0%, 100% and 85.0%; top 99.8% and
99.5%, 93.3% and 90.0%.

4 Project Checks
================

==========================  ======================================================  ======================================================
Check                       T11e                                                    T8e (1.0)
==========================  ======================================================  ======================================================
Gray buses                  264.2 ps worst bit, 62.6 ps spread                      104.5 ps, 24.3 ps
Latency                     12 cycles on all four tributaries                       12 cycles
SLVT share                  1.8% (top 0.4%, lane 2.0%)                              1.9%
Utilization, channels       55.8%; 8.08, 8.08 and 8.15 um                           56.1%; 8.08 to 8.15 um
Four-state reset            pass                                                    pass
Snapshot RAM enable         pass                                                    pass
Farrow clock gates          pass                                                    pass
Flat timing, func           setup +5.3 ps; hold +5.0 ps at FF, +22.6 ps at SS       +14.3 ps; +1.6 ps, +26.6 ps
Flat timing, shift          setup +371.9 ps; hold +2.4 ps at FF, +20.9 ps at SS     +387.7 ps; +8.2 ps at FF
Flat RAM hold at FF         +20.1 ps, margin 10 ps                                  +1.6 ps, no margin asked
Flat clocks, SS             core_clk 541.9 ps, 87.1 ps; lane 128.9 ps, 52.3 ps      478.0 ps, 68.4 ps; 214.1 ps, 30.3 ps
Converter                   FAIL: 1,823 hold cells over the bar                     not in that run
Top drop, own check         1.50% VDD, 1.55% VSS                                    1.27%, 1.54%
Shift simulation            lane 4 chains, 5,944 flops; top 20, 27,645 flops        the same
==========================  ======================================================  ======================================================

The first invocation ran ``check-converter`` with the bar of 684 that
commit 458c283 still carried; the release run used 690, and 1,823 misses
both. The Gray write pointer's worst bit grew from 104.5 ps to 264.2 ps
because the write side now lies at the lane's west edge, about 200 um
from the core side (specification, section 3.1); both buses stay well
within 800 ps and 250 ps. Flat hold in shift mode at FF is +2.4 ps, on
``scan_in[18]`` into the AHB slave's ``ahb_reset``, the thinnest margin of
the run. ``core_clk``'s flat insertion grew by 64 ps to 541.9 ps, 53 ps
inside its limit; its latest sink is in lane YQ's window.

5 Targets of Release 1.1
========================

==========================================  ==================================  ============================================
Target                                      Bar                                 R12 and T11e
==========================================  ==================================  ============================================
Hold-delay cells on converter paths         at most 10% of 1.0's (690)          1,823 (26.4%): **missed**
Block cells and power at TT                 below 1.0 (255.8 mW)                243,012 cells (-2.0%), 34,367.1 um2 (-1.0%),
                                                                                253.9 mW (-1.9 mW): met
``dsk_lane``                                SIGNOFF PASS                        SIGNOFF PASS, 29 passed: met
``dsk_top``                                 every check but ``ir``              SIGNOFF OPEN, 29 passed; open: ir (3.11%):
                                                                                met
Project checks                              all pass                            all but ``check-converter``, whose bar is the
                                                                                first row
Flat hold at FF into a typical-only RAM     10 ps (specification, section 6.3)  +20.1 ps: met
==========================================  ==================================  ============================================

The hold-cell bar is missed after three attempts, each from its measured
cause: T9 (the capture branch, 1,823), the recount that found the top's
HB port buffers, and T9p (plain port buffers, two cells a bit at the top
and 1,844 more hold buffers elsewhere, not kept). Its limiting cause is
the capture gate's delay, 33.4 ps at FF, which with the hold time and the
uncertainty leaves about 32 ps of hold delay on each bit beyond the two
port buffers, about one ``HB4xp67``; the levels' hold margins make that
two cells a bit, about 1,032 in all (specification, section 3.1).

6 Release Verdicts
==================

``signoff run --release`` ran on both levels of the release run's build
at commit f6944a2, each with its own output folder: the lane's from 07:57
to 08:27 at 3 jobs, beside the top's flow, and the top's from 08:37 to
08:58 at 10 jobs, after the invocation. The first invocation's lane gave
the same verdict at 458c283; its top's ``--release`` run was cut off.

============  ============================================================================================================
Level         Verdict as printed
============  ============================================================================================================
``dsk_lane``  ``SIGNOFF PASS dsk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
``dsk_top``   ``SIGNOFF FAIL dsk_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults``
============  ============================================================================================================

The top's ``--release`` run fails on ``ir`` alone, with drop/VSS 3.1119%
(21.8 mV) at u_lane_yq's terminal (119.418, 32.929), the figure of T11e's
own sign-off: ``--release`` turns the open ``tool:`` row into a failure,
as it did for 1.0 on T8e. Every other check passes, ``record`` among
them, against the figures renewed in commit bb1c581. Release 1.1 is
therefore made with the top not signed off, and says so.

7 Hand-off
==========

``make handoff`` in the invocation wrote 20 files with ``manifest.csv``,
``SHA256SUMS``, ``figures.csv`` and ``notes.txt`` in 7 s, and passed: lane
PASS, top OPEN. That checkout's run table ended at R10 and T8e as its
sign-off runs, so its manifest named those runs. The hand-off was
therefore collected again from the same build with
``scripts/handoff_collect.py``, its make arguments and ``--runs`` pointing
at the run table that carries R12 and T11e: it passed and names R12, T11e
and commit f6944a2 (the SDC files keep the commits that last changed
them, ce4662d, 6cd0446, 8ca51be and c1a8141). The first folder was
replaced, so the two checksum files were not compared. The checksum file
reads:

::

    a71b6539cff9dd8992fc8a90879b5d21bbac965b30fa8e0cc0c703142a52dacc  dsk_lane/dsk_lane.lef
    284ddd6e074990187a6ae6682989985e6afb275e4b3b983f65ee304283c75ef5  dsk_lane/dsk_lane.v
    b638f663ae0126553ddcf04c851b65e6ac21d3856da8c4435ef98f319f7724a9  dsk_lane/dsk_lane_slow.lib
    7c501a379765de2dbcc241612ecfafe3a174ee2df76278fb083fb98095659c93  dsk_lane/dsk_lane_slow_clocks.tcl
    4cb7b2eb79ef283c9673fa3b36a5b25b7f4f6c2f06a5865aa2c1e104be42092e  dsk_lane/dsk_lane_typical.lib
    1988c1fc5769fec1bc5a2963032b0f49ae8bdf26ec560c4faa4ab95ff55716f7  dsk_lane/dsk_lane_typical_clocks.tcl
    57cc404fd7ce38d8beec06634b435df347889de46ac1b5f5fb812aab008ced79  dsk_lane/dsk_lane_fast.lib
    66a3cdfa86d55f3df81b13052773757a93ef4cde3003cae8eee378d02f8dfd01  dsk_lane/dsk_lane_fast_clocks.tcl
    7dbba16d043ce6f2afa360d959a89b1b430899074eb35c4add272d395d3c92f9  dsk_lane/dsk_lane_func.sdc
    da16083822e32445d3b3d2cb601083eec2ed4e1112aded7a46f90224d2d55080  dsk_lane/dsk_lane_shift.sdc
    5593203e2638ba687e193bab509178cfd5b5afd09ff3f465f0712fe99f633cf8  dsk_lane/dsk_lane_SS.spef
    5593203e2638ba687e193bab509178cfd5b5afd09ff3f465f0712fe99f633cf8  dsk_lane/dsk_lane_TT.spef
    5593203e2638ba687e193bab509178cfd5b5afd09ff3f465f0712fe99f633cf8  dsk_lane/dsk_lane_FF.spef
    02278b979f17f1b3ca8494803ce1ea2e1c23f15e84286333b19b649308760d64  dsk_top/dsk_top.gds
    af9646aa48085cc88570caa91445cf170968c7eb2f42699cc02dbf714e6ebfb9  dsk_top/dsk_top.v
    94b7dfb45c3332bc518a1f8554131a7f95007f51d94a58850a3f159b2f6370c9  dsk_top/dsk_top_func.sdc
    6411fd9862e4b0ae2aa0eda28f74dad23ca2dedc68e6dd5593954967fc28cfa9  dsk_top/dsk_top_shift.sdc
    31647e27d9b5ca264a74e49b59f93651088d119cb220f5d434c6954e888ff8fb  dsk_top/dsk_top_SS.spef
    31647e27d9b5ca264a74e49b59f93651088d119cb220f5d434c6954e888ff8fb  dsk_top/dsk_top_TT.spef
    31647e27d9b5ca264a74e49b59f93651088d119cb220f5d434c6954e888ff8fb  dsk_top/dsk_top_FF.spef

The lane's LEF has 1.0's checksum (``a71b6539...``): the lane's outline
and pins are unchanged. Its netlist, its views and the top's files are
new. The three SPEF files of each level are one file, since one set of
RC rules serves the three corners (hand-off notes).

8 Run T9p
=========

T9p is described in run record R10 and T9, section 7: the top with
``BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L`` on commit 458c283,
to its tree stage. It is not part of the release.

9 Project Checks After the Release
==================================

After the release records (commit aa64ad6), main changes project checks
and their bad inputs only; no flow or sign-off input reads them. Each
was run on the release run's build (R12 and T11e) at commit aaf6ca2.

* ``make check-capture-gate`` (new) binds a checker into each lane's
  write side: the capture clock gate must be open in reset and closed
  from the reset's release to the synchronized start. It passes in the
  bench runs ``delays`` and ``resets`` (each lane in reset in 31 to 149
  cycles and before the start in 416 to 503 cycles of a run, the gate
  shut or open against the rule in none). Its bad input is the lane's
  mutant 107, the enable's reset term inverted, which fails both rules
  (specification, section 9.3).
* ``make check-flat-clocks`` counts the lanes' regfile write clocks,
  which the lane clock reaches only through the falling-edge inverter,
  from the clock's falling edge: 246 sinks a lane clock, with the same
  insertion and skew as the release run's 244 (128.9 ps and 52.3 ps at
  SS). Its new bad input, 100 ps on lane YQ's regfile write clock, fails
  it (skew of ``lane_clk3`` 134.7 ps at SS); the check as the release
  run ran it passes that input, since it left the pin out.
* ``make check-cases`` had not been run on 1.1's build. On R12 and T11e
  the Gray bus bad input passed (spread 45.9 ps): it moved bit 3 of the
  write pointer's Gray register to the core's west edge, where 1.1's
  write side already lies. It now moves the bit beside its
  synchronizer, and fails (311.8 ps). With that, every one of the 14 bad
  inputs of ``make check-cases`` fails on the limit it breaks (run from
  09:34 to 09:54, status 0).
