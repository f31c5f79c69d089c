.. ==========================================================================
.. r8_t7_signoff.rst
.. One make signoff from an empty build folder
.. ==========================================================================

====================================================
R8 and T7e: make signoff from an Empty Build Folder
====================================================

1 Run
=====

R8 (the lane) and T7e (the top after its repair round) come from one
``make signoff`` followed by one ``make handoff``, run from a clean
checkout of commit f7d15c8 placed beside the locked limits, with ``build/``
linked to an empty folder. It started at 23:03:44 and is the first
invocation that built both levels from nothing. The checkout pins the flow
to 12 threads and runs its steps as ``scripts/make_signoff.sh`` arranges
them:

* the lane's flow, then its three timing views side by side;
* the lane's sign-off (3 jobs) beside the top's flow and repair round;
* the top's sign-off (10 jobs) beside the project checks and the shift
  simulations, then the top's drop check, which reads the top's sign-off.

From 01:17 to 02:02 a CI run (``.ci/run`` on commit 1be010c, three jobs)
ran beside the top's flow, so the top's detailed routing shared the
machine for part of its time.

2 Wall Times
============

The table gives each step's wall time before and in this run. The earlier
figures are the stage logs of R7 (lane, 8 threads), T6 (top, 8 threads)
and T6w (repair round, sign-off with 6 jobs, checks and simulations one
after another).

=========================  ==================  =========  ===================  =========
Step                       Before              Run        R8 and T7e           Wall time
=========================  ==================  =========  ===================  =========
Lane flow                  1 h 45 min          R7         23:03 to 00:37       1 h 34 min
Lane views                 10 min, in series   R7         00:37 to 00:41       3.4 min
Lane sign-off              36 min, 6 jobs      T6w        beside the top       64 min, 3 jobs
Top flow                   1 h 50 min          T6         00:41 to 02:09       1 h 28 min
Top repair round           65 min              T6w        02:09 to 02:54       45 min
Top sign-off               73 min, 6 jobs      T6w        02:54 to 03:32       38 min, 10 jobs
Project checks             34 min              T6w        beside the top       27 min
Shift simulations          14 min              T6w        beside the top       7.5 min
Top drop check             in the checks       T6w        03:32 to 03:35       3 min
Hand-off                   0.5 min             T6w        03:35                15 s
Whole invocation           6 h 51 min          in series  23:03 to 03:36       4 h 32 min
=========================  ==================  =========  ===================  =========

The gain comes from three places. Detailed routing took 41.6 min in the
lane (55.0 in R7), 42.4 min in the top (60.9 in T6) and 35.3 min in the
repair round (about 50 in T6w) at 12 threads. The views and the lane's
sign-off leave the critical path. The top's sign-off and the checks share
its time.

3 Thread Count
==============

The flow runs at 12 threads, pinned as ``FLOW_THREADS`` in the Makefile and
part of every content stamp. The machine has 15 cores, and the lane's
sign-off with three jobs runs beside the top's flow. At 12 threads the
results repeat those at 8 exactly: the lane's placement, tree and routed
netlist, the body of its SPEF and all three views equal R7's, the router
reports the same violations after each pass (12,525, 1,381, 848 and 14 in
the lane; 5,562 and 660 in the top; 407 in the repair round), and the
top's netlist and SPEF after its flow and after its repair round equal
T6's and T6w's. Only the global-route database differs in its bytes, with
the same routing after it. R8 is therefore R7, and T7e is T6w.

Global placement did not gain from the extra threads (6.5 min against
4.7, with other builds beside it), and the clock tree stage stayed at
15 min in the lane, where the tree and its timing repair run on one or
two threads.

4 Slowest Stage
===============

The slowest stages are the three detailed routes. The repair round's log
shows why it costs nearly as much as the top's own route: it changes 76
cells and routes 110 nets again, but OpenROAD's ``detailed_route`` has no
incremental mode, and its first two passes work over every tile of the
die (11.6 and 11.0 min, against 14.2 and 14.9 in the top's own route). The
changed cells land on existing wires, which gives 407 violations after the
first pass, and the five later passes work only around those (2.7, 6.2,
0.8, 0 and 3.0 min). The time of this stage is set by the die and not
by the 110 nets, so threads are its only lever here.

5 Results
=========

``build/steps/summary.txt`` of the invocation reads as follows.

::

    make signoff: f7d15c8, flow threads 12, sign-off jobs 3 (lane) and 10 (top)
    lane-flow       1:34  pass
    lane-views      0:03  pass
    lane-signoff    1:03  SIGNOFF PASS dsk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    top-flow        1:28  pass
    top-eco         0:45  pass
    top-signoff     0:38  SIGNOFF OPEN dsk_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    top-ir          0:02  pass
    checks          0:26  pass
    scan-sims       0:07  pass
    total           4:31

Both sign-off runs passed ``lock`` and ``record``: every figure equals
R7's and T6w's. The table gives the main ones.

============================  ====================  ====================
Figure                        R8 (lane)             T7e (top)
============================  ====================  ====================
Setup at SS, func and shift   +14.2 ps, +122.0 ps   +4.5 ps, +404.1 ps
Hold at SS and FF             +32.4 ps, +8.3 ps     +28.9 ps, +3.4 ps
Clock slew at TT, port skew                         56.2 ps, 38.4 ps
Power at TT                   58.0 mW               255.8 mW
Static drop                   0.38%                 3.12% ``VSS`` (open)
Cell area                     7,721.9 um2           3,841.1 um2
Wire length                   234,209 um            148,511 um
Coverage, lines and branches  98.9%, 98.0%          99.8%, 99.5%
Mutants, all and control      96.7%, 85.0%          93.3%, 90.0%
============================  ====================  ====================

The top's only open item is ``ir``, the ``tool:`` row: drop/VSS 3.1223% at
u_lane_yq's terminal (119.418, 32.929), drop/VDD 2.0049%. ``make
check-top-ir`` gave 1.26% ``VDD`` and 1.53% ``VSS`` (lane pins 0.74% and
1.26%). Every project check passed: Gray buses (104.5 ps, 24.3 ps
spread), latency (12 cycles on all four tributaries), SLVT share 1.9%,
utilization 56.1% and channels 8.08 to 8.15 um, four-state reset,
snapshot RAM enable, flat timing in both modes (func setup +14.3 ps, hold
+3.0 ps at FF into the profile RAM's address, the same report as T6w's) and flat
clocks (``core_clk`` 478.9 ps and 66.8 ps at SS). The shift simulations
flushed 4 lane chains (5,944 flops) and 20 top chains (27,645 flops), and
the cut chain failed on chain 2 as it must. ``make handoff`` wrote 20
files with their manifest, lane PASS and top OPEN.

6 Not Covered
=============

The run is of commit f7d15c8, before the later changes of the bench (run
``reference``, the exact checks after a lane restart), the Farrow clock
gate check and the hand-off's memory count. So its mutation figures are
those of the earlier bench, ``make check-farrow-gate`` did not run in
it, and its hand-off notes still count 2 ``fakeregfile_64x64`` in the
top's GDS. On the later bench (CI run of commit 1be010c), mutants reach
100% and 85.0% in the lane and 93.3% and 90.0% at the top, with coverage
unchanged. The hand-off names R7 and T6w as its runs, since that
checkout's run table ends there. The release run, from a checkout with
every change, is still to be made. The layout pictures in ``runs/`` are
T6w's, which equals T7e.
