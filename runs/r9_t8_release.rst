.. ==========================================================================
.. r9_t8_release.rst
.. The release run of release 1.0
.. ==========================================================================

===============================================
R9 and T8e: the Release Run of Release 1.0
===============================================

1 Run
=====

R9 (the lane) and T8e (the top after its repair round) come from one
``make signoff`` followed by one ``make handoff``, in one command, run
from a clean clone of commit 8c4ef94 placed beside the locked limits, with
``build/`` linked to a new, empty folder. Commit 8c4ef94 changes only the
specification and the interface datasheet against 33bf36a, so its design,
RTL, bench, constraint, flow, script and sign-off files are 33bf36a's. The
run started at 09:49:41 and nothing else heavy ran beside it. The flow is
pinned to 12 threads, the lane's sign-off to 3 jobs and the top's to 10,
and the steps run as ``scripts/make_signoff.sh`` arranges them:

* the lane's flow, then its three timing views, each corner in a session
  of its own, side by side;
* the lane's sign-off beside the top's flow and repair round;
* the top's sign-off beside the project checks and the shift simulations,
  then the top's drop check, which reads the top's sign-off.

2 Wall Times
============

The table gives each step's wall time in R8 and T7e (commit f7d15c8) and
in this run.

=========================  ======================  =====================  ===================
Step                       R8 and T7e              R9 and T8e             Wall time
=========================  ======================  =====================  ===================
Lane flow                  1 h 34 min              09:49 to 10:28         38.8 min
Lane views                 3.4 min                 10:28 to 10:30         1.9 min
Lane sign-off              64 min, 3 jobs          beside the top         29.6 min, 3 jobs
Top flow                   1 h 28 min              10:30 to 11:04         34.1 min
Top repair round           45 min                  11:04 to 11:21         17.0 min
Top sign-off               38 min, 10 jobs         11:21 to 11:41         19.4 min, 10 jobs
Project checks             27 min                  beside the top         16.3 min
Shift simulations          7.5 min                 beside the top         3.7 min
Top drop check             3 min                   11:41 to 11:42         1.8 min
Hand-off                   15 s                    11:42                  7 s
Whole invocation           4 h 32 min              09:49 to 11:42         1 h 53 min
=========================  ======================  =====================  ===================

The run took 42% of R8's time on the same thread and job counts. It ran
on another machine of the same kind (15 cores, 47 GB), and every stage
gained by about the same factor, so the gain is the machine's and not
the project's: the lane's results equal R8's in every byte that the
hand-off compares (section 5).

3 Results
=========

``build/steps/summary.txt`` of the invocation reads as follows.

::

    make signoff: 8c4ef94, flow threads 12, sign-off jobs 3 (lane) and 10 (top)
    lane-flow       0:38  pass
    lane-views      0:01  pass
    lane-signoff    0:29  SIGNOFF PASS dsk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    top-flow        0:34  pass
    top-eco         0:16  pass
    top-signoff     0:19  SIGNOFF OPEN dsk_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    top-ir          0:01  pass
    checks          0:16  pass
    scan-sims       0:03  pass
    total           1:52

Both sign-off runs passed ``lock``; ``record`` passed 21 of 21 items in
the lane and 22 of 22 at the top, so every recorded figure lies within the
record's tolerance. The table gives the main figures beside R8's and
T7e's.

============================  ====================  ====================  ====================
Figure                        R9 (lane), as R8      T8e (top)             T7e (top)
============================  ====================  ====================  ====================
Setup at SS, func and shift   +14.2 ps, +122.0 ps   +4.5 ps, +402.9 ps    +4.5 ps, +404.1 ps
Hold at SS and FF             +32.4 ps, +8.3 ps     +28.3 ps, +3.4 ps     +28.9 ps, +3.4 ps
Clock slew at TT              27.1 ps               54.4 ps               56.2 ps
Port skew, core_clk at TT     6.7 ps                37.5 ps               38.4 ps
Power at TT                   58.0 mW               255.8 mW              255.8 mW
Static drop                   0.38%                 3.12% ``VSS``, open   3.12% ``VSS``, open
Cell area                     7,721.9 um2           3,840.9 um2           3,841.1 um2
Wire length                   234,210 um            148,510 um            148,511 um
Coverage, lines and branches  98.9%, 98.0%          99.8%, 99.5%          99.8%, 99.5%
Mutants, all and control      100%, 85.0%           93.3%, 90.0%          93.3%, 90.0%
============================  ====================  ====================  ====================

Setup is the worst late check of each mode in sign-off's timing
(``worst max``), recovery included: the lane's +122.0 ps in shift mode is
the recovery check of ``u_write/u_reset_sync/held`` from ``core_rst_n``,
and its worst setup item proper reads +208.7 ps. The top's worst setup path is
``u_start/rd_count[25]`` to lane YQ's ``rd_count[4]`` at +4.485 ps, and its
worst hold at FF ``adc1_data[93]`` into lane XQ at +3.45 ps.

The top's only open item is ``ir``, the ``tool:`` row: drop/VSS 3.1223%
(21.9 mV) at u_lane_yq's terminal (119.418, 32.929), drop/VDD 2.0049%
(14 mV), the same figures as T4, T5e, T6w and T7e. ``make check-top-ir``
gave 1.27% ``VDD`` and 1.54% ``VSS`` (lane pins 0.74% and 1.26%), against
1.26% and 1.53% on T7e.

Mutant survivors, as the two sign-off runs list them:

* lane: 98 (``u_read.delay[3]`` stuck at 1 in ``delay <= delay_step``),
  107 (``!write_rst_n`` inverted in ``u_write.capture_enable``) and 108
  (``u_pointer.read_reset`` stuck at 1 in ``farrow_enable``);
* top: 11 (``u_estimator.u_divider.negative`` inverted), 24 (lane YI's
  ``u_read.active`` stuck at 1 in ``farrow_enable``), 98 (lane XI's
  ``fine == FINE_MIN`` stuck at 0 in ``leaves_range``) and 110
  (``u_estimator.snapshot_read`` stuck at 1 in the snapshot RAM's chip
  enable).

Every project check passed:

==========================  ===================================================  ===================================
Check                       T8e                                                  T7e
==========================  ===================================================  ===================================
Gray buses                  104.5 ps worst bit, 24.3 ps spread                   104.5 ps, 24.3 ps
Latency                     12 cycles on all four tributaries                    12 cycles
SLVT share                  1.9% (top 0.5%, lane 2.1%)                           1.9%
Utilization, channels       56.1%; 8.08, 8.08 and 8.15 um                        56.1%; 8.08 to 8.15 um
Four-state reset            pass                                                 pass
Snapshot RAM enable         pass (552 and 4,147 enabled cycles, none idle)       pass
Farrow clock gates          pass (closed 520 to 902 cycles, enabled in none)     not in that run
Flat timing, func           setup +14.3 ps; hold +1.6 ps at FF, +26.6 ps at SS   +14.3 ps; +3.0 ps, +30.7 ps
Flat timing, shift          setup +387.7 ps; hold +8.2 ps at FF                  met
Flat clocks, SS             core_clk 478.0 ps, 68.4 ps; lane 214.1 ps, 30.3 ps   478.9 ps, 66.8 ps; 214.1, 30.3
Top drop, own check         1.27% VDD, 1.54% VSS                                 1.26%, 1.53%
Shift simulation            lane 4 chains, 5,944 flops; top 20, 27,645 flops     the same
==========================  ===================================================  ===================================

The flat hold at FF, +1.6 ps, is the thinnest margin of the run: the
estimator's ``u_update/updated[14]`` into the profile RAM's write data
``wd_in[14]``, a top-to-top path that the top's own sign-off times against
the RAM's typical-only view. T7e's worst flat hold was +3.0 ps, into the
same RAM's address. The cut-chain case of the shift simulation failed on
chain 2 as it must.

4 Release Verdicts
==================

``signoff run --release`` was run on both levels from this build, each
with its own output folder, after the invocation.

============  ==============================  ====================================================================================================
Level         Output folder                   Verdict as printed
============  ==============================  ====================================================================================================
``dsk_lane``  its own, 5 jobs                 ``SIGNOFF PASS dsk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
``dsk_top``   its own, 10 jobs                ``SIGNOFF FAIL dsk_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults``
============  ==============================  ====================================================================================================

Both passed ``lock`` and ``record`` (21 and 22 items). The top fails on
``ir`` alone, with the same drop/VSS of 3.1223% at u_lane_yq's terminal:
``--release`` turns the open ``tool:`` row into a failure. Release 1.0 is
therefore made with the top not signed off, and says so.

5 Hand-off
==========

``make handoff`` wrote 20 files with ``manifest.csv``, ``SHA256SUMS``,
``figures.csv`` and ``notes.txt`` in 7 s, and passed: lane PASS, top
OPEN. That checkout's run table ended at R8 and T7e, so its manifest names
those runs and commit f7d15c8. The hand-off was therefore collected again
from the same build with ``scripts/handoff_collect.py``, its make
arguments and ``--runs`` pointing at the run table that carries R9 and
T8e: it passed, names R9, T8e and commit 8c4ef94, and its ``SHA256SUMS``
equals the first one line for line. The checksum file reads:

::

    a71b6539cff9dd8992fc8a90879b5d21bbac965b30fa8e0cc0c703142a52dacc  dsk_lane/dsk_lane.lef
    d8e032a8e41c92f59ff160dc1bbc4deb1e6349ca4db8b297585c0c6fc0df7039  dsk_lane/dsk_lane.v
    12b5e2d22fb6f8c3c537f6a9fc7b595be6f407c31f09e23c6c7602f4acdd746f  dsk_lane/dsk_lane_slow.lib
    efd1d63f812d01908e92d94061c9d7283f35a456918ea8d0642fd89e8195e30d  dsk_lane/dsk_lane_slow_clocks.tcl
    f21f608a7d4aa65294956edc32815d83a3979a689916d43409d69d89d213962f  dsk_lane/dsk_lane_typical.lib
    0ac474c466723d6d90199003ab910b26cdc773f736dcad61251e0ed8b417b437  dsk_lane/dsk_lane_typical_clocks.tcl
    4669accd755434003601fafc8fb5fa2a8a3d2b1d2482176b94dbd7e7c28faaba  dsk_lane/dsk_lane_fast.lib
    c31520b438d9d394484ffe0e5af88f2bd7e746af20cdd09fa9e213f4a76642fa  dsk_lane/dsk_lane_fast_clocks.tcl
    7dbba16d043ce6f2afa360d959a89b1b430899074eb35c4add272d395d3c92f9  dsk_lane/dsk_lane_func.sdc
    da16083822e32445d3b3d2cb601083eec2ed4e1112aded7a46f90224d2d55080  dsk_lane/dsk_lane_shift.sdc
    1146831936468ac244adf1790afa6135a23738591108e978ceca2d3e74af2e4a  dsk_lane/dsk_lane_SS.spef
    1146831936468ac244adf1790afa6135a23738591108e978ceca2d3e74af2e4a  dsk_lane/dsk_lane_TT.spef
    1146831936468ac244adf1790afa6135a23738591108e978ceca2d3e74af2e4a  dsk_lane/dsk_lane_FF.spef
    a5963815b04204ebb038537c686da0d3bb970a679730d1cc14fa5733bfc31ed2  dsk_top/dsk_top.gds
    b2b1fc31272cfcf372fb16fef711b693b4c7b648fa241ff0941a00c5aa46c06c  dsk_top/dsk_top.v
    94b7dfb45c3332bc518a1f8554131a7f95007f51d94a58850a3f159b2f6370c9  dsk_top/dsk_top_func.sdc
    6411fd9862e4b0ae2aa0eda28f74dad23ca2dedc68e6dd5593954967fc28cfa9  dsk_top/dsk_top_shift.sdc
    998f90d68db5972f242f1bd540cd92f297341c94415c99a72848e0372a8431bd  dsk_top/dsk_top_SS.spef
    998f90d68db5972f242f1bd540cd92f297341c94415c99a72848e0372a8431bd  dsk_top/dsk_top_TT.spef
    998f90d68db5972f242f1bd540cd92f297341c94415c99a72848e0372a8431bd  dsk_top/dsk_top_FF.spef

The lane's LEF and netlist have R8's checksums (``a71b6539...`` and
``d8e032a8...``). The top's three SPEF files are one file, as are the
lane's, since one set of RC rules serves the three corners (hand-off
notes). The GDS places the two 128 x 64 RAMs and the eight regfiles
without their layout.

6 Against R8 and T7e
====================

The lane repeats R8: the same figures in every sign-off item, the same
survivors and the same hand-off checksums for the LEF and the netlist.

The top does not repeat T7e exactly. Its figures agree within the record's
tolerance, and its verdict and open item are the same, but its routing
differs from the top's global route on:

* the global router's first report reads 166,707 via-related pin nodes
  (GRT-0197) where T7e's read 166,716;
* the flow's report before the repair round read setup -8.5 ps at SS and
  hold -10.9 ps at FF (T7e: -3.7 ps setup); the repair round then
  inserted 24 buffers on slew and repaired the 3 failing setup endpoints,
  and its report reads setup +4.5 ps, hold +5.2 ps at FF and +33.4 ps at SS
  (T7e: +4.5, +5.1 and +30.7);
* sign-off reads hold at SS +28.3 ps (T7e +28.9), shift setup +402.9 ps
  (+404.1), clock slew 54.4 ps (56.2), port skew 37.5 ps (38.4), cell
  area 3,840.9 um2 (3,841.1) and flat hold at FF +1.6 ps (+3.0).

The cause is not found. The flow is pinned to 12 threads, and the inputs
are the same content; the checkout's absolute path differs from T7e's, and
the router may depend on it or on thread timing. This is noticed and left
open: a build of 8c4ef94 is not guaranteed to repeat T8e byte for byte,
only within the record's tolerance, which ``record`` checks.

7 Failed or Not Checked
=======================

* ``dsk_top:ir`` stays open (the ``tool:`` row); the own drop check stands
  in for it at 1.27% ``VDD`` and 1.54% ``VSS``.
* Not applicable in sign-off, as printed: ``frozen``, ``antenna``,
  ``rebuilt`` and ``faults`` at both levels, and ``levels`` in the lane.
* The memories have typical views only, so their SS and FF timing and
  their power are estimates (sign-off's notes and the hand-off's
  ``figures.csv``).
* ``drc`` runs the deck on a sample of windows (36 of 168 in the lane, 163
  of 812 at the top), and asap7 has no LVS deck: ``lvs`` traces metal and
  vias to the cells' pins.
* ``rtl`` and ``equiv`` compare with ``scan_en`` and ``test_mode`` at 0
  only, and the lane's ``rtl`` rests on 20,000 random cycles for 285 of
  19,375 compare points.
* The mutant survivors above stay untested (specification, section 9.3),
  and the limits of the bench and the checks stand (section 9.4).
* No step failed.
