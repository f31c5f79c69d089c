.. ==========================================================================
.. r16_t16_release.rst
.. Release 1.5's run: the tap link's hold at the top's repair round
.. ==========================================================================

=================================================
R16 to T16e: the Tap Link's Hold and Release 1.5
=================================================

1 Runs
======

Release 1.5 keeps release 1.4's RTL and lanes and changes one line of the
top's repair round (``flow/scripts/top_eco.tcl``): the tap link's
registers behind the input ports are mended to 25 ps of hold, where 1.4
mended them to 15 ps. It closes release 1.4's flat hold miss of -1.8 ps at
FF on ``tap_data[43]`` into ``u_tap/snapshot_data[43]``.

The cause, read on T15e's sign-off database with one corner loaded at a
time: the snapshot registers are clocked through the link's gate about
27 ps after the mean arrival that the port budgets count from (0.2933 ns
against 0.2661 ns at FF), so hold from ``tap_data`` is short there while
setup from it keeps 85 ps or more at SS. The repair round, with both
corners loaded, gave ``tap_data[43]`` no delay cell at a target of 15 ps,
and sign-off read it at +8.4 ps; flat timing reads these ports about
10 ps below the top's sign-off.

* R16, T16 and T16e: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
  clone of commit af2a9a4, started at 15:30:03, with the build folder of
  release 1.4's run copied in. The lane's flow, hold round and views were
  taken from their stamps (inputs unchanged), and R16 was signed off
  again. The top's flow ran again, because its stamp had recorded the lane
  GDS of 1.4's first streaming (same database, other dates); T16's
  database and netlist have the same SHA-256 as T15's (08ca1d70...,
  c5d98902...). The repair round then ran once, without DRT-1231.
* ``signoff run --release`` ran on both levels with their own ``--out``,
  beside the invocation.

.. code-block:: text

   make signoff: af2a9a4, flow threads 12, sign-off jobs 3 (lane) and 10 (top)
   lane-flow       0:00  pass
   lane-hold       0:00  pass
   lane-views      0:00  pass
   lane-signoff    0:42  SIGNOFF PASS dsk_lane: 28 passed
   top-flow        0:51  pass
   top-eco         0:20  pass
   top-signoff     0:26  SIGNOFF OPEN dsk_top_irq (not signed off): 28 passed; open: ir
   top-ir          0:02  pass
   checks          0:33  FAIL (status 2): check-converter only
   scan-sims       0:04  pass
   total           1:45

2 Results
=========

* R16 (``dsk_lane``): SIGNOFF PASS, 28 passed, and SIGNOFF PASS with 29
  passed under ``--release``. The figures are release 1.4's: setup +13.5
  ps at SS, hold +5.6 ps at FF, cell area 7,693.2 um2, power 57.83 mW.
* T16e (``dsk_top_irq``): SIGNOFF OPEN, 28 passed; open: ir, the
  ``tool:`` row, tried again: 3.1127% on VSS at ``u_lane_yq`` (119.418,
  32.929), 21.8 mV. Setup +16.3 ps at SS, hold +10.3 ps at FF
  (``u_estimator/lag[6]`` to ``acquisition_step[0]``), clock slew 45.5 ps
  at TT, die 79,376 um2, cell area 3,645.0 um2 (T15e 3,639.2), power
  254.09 mW, wire length 146,327 um.
* Repair round: 75 delay cells at ``u_tap`` (15 in T15e), 2 at the
  estimator's RAMs, 1 elsewhere; 109 cells new or resized and 204 nets
  routed again. The round's own report reads setup +16.3 ps at SS and
  hold +8.1 ps at FF (``scan_in[18]`` to ``u_ahb/irq`` SI).
* Flat timing (``make eco-checks``): every class met in func and shift.
  Hold at FF: port to top +7.5 ps (``tap_data[61]``, was -1.8 ps), lane
  to lane +7.6 ps, top to top +9.3 ps, lane to top +10.0 ps. Setup at SS:
  +13.5 ps (inside lane XQ). RAM hold at FF +19.3 ps against 10.
* Other checks: flat clocks pass (``core_clk`` 533.9 ps and 81.4 ps of
  skew at SS, lane clocks 126.8 and 50.2 ps, ``hclk`` 285.6 and 15.7 ps
  over 445 sinks); Gray buses 277.8 and 143.1 ps; the top's own IR 1.65%
  VDD and 1.48% VSS; latency 12 cycles on all four; SLVT 1.4%; channels
  8.08 to 8.15 um; reset-x, RAM enable, Farrow and capture gates and the
  settings crossing pass. Converter ports: setup +149.9 ps at SS, hold
  +29.1 ps at FF.
* Missed: converter hold cells 1,810 against 690 (the pending row).
* Scan: lane 4 chains, 5,952 flops; top 20 chains, 27,682 flops, chain 18
  at 439; the cut chain fails as required.

3 Release run
=============

The table gives every verdict of the release run and the hand-off.

=========================================  ==========================================================
Run                                        Verdict
=========================================  ==========================================================
R16, ``dsk_lane``                          SIGNOFF PASS, 28 passed
R16, ``dsk_lane --release``                SIGNOFF PASS, 29 passed (own ``--out``, ``-j 3``)
T16e, ``dsk_top_irq``                      SIGNOFF OPEN, 28 passed; open: ir (3.1127% on VSS at
                                           lane YQ's terminal, the ``tool:`` row); record written
T16e, ``dsk_top_irq --release``            SIGNOFF FAIL, 29 passed; failed: ir alone (own ``--out``,
                                           ``-j 8``)
``make eco-check-top-ir``                  1.65% VDD, 1.48% VSS (at most 2.5%)
``make eco-scan-sims``                     Lane 4 chains, 5,952 flops; top 20 chains, 27,682 flops;
                                           chain 18 439 flops; the cut chain fails as required
``make eco-checks``                        Every check passes but the converter hold cells (1,810
                                           against 690, the pending row); flat timing meets every
                                           class in func and shift
``make eco-check-cases``                   Each of the 16 bad inputs fails on the limit it breaks
                                           (the capture gate's on both rules), after the capture and
                                           Farrow gate cases became patches (66aeca8) and the
                                           four-state reset case's stand-in top gained ``hirq``
                                           (6fe1c73); at af2a9a4 the capture gate's case did not
                                           build
``make handoff``                           PASS, 20 files, runs R16 and T16e
=========================================  ==========================================================

The hand-off's checksums follow. Its lane files are R16's, the lane of
release 1.4's run.

.. code-block:: text

   a71b6539cff9dd8992fc8a90879b5d21bbac965b30fa8e0cc0c703142a52dacc  dsk_lane/dsk_lane.lef
   f976f7d9b4214dea18983c3dcc7e214d0a090f2d72738cab191778de40357eda  dsk_lane/dsk_lane.v
   6ed0fbd11d80c3c28264135ae97a2d586cedd31d97ac878ecdb6268666d0e455  dsk_lane/dsk_lane_slow.lib
   05dc56a4c4cd3a01b236a05a51e93ece8e8b0cc3517feaf96cbc24eb79fd328e  dsk_lane/dsk_lane_slow_clocks.tcl
   d19201b1a370f1e3fbde16f1751a3fcc98bd1ebf7ebbd0e5c4b6c8b772516f05  dsk_lane/dsk_lane_typical.lib
   d501cd14c5597163a9ef293917b83d68852d6d1876daf5a990ee48849eb83e36  dsk_lane/dsk_lane_typical_clocks.tcl
   0a0bf77ceb7789845f1e7e70863bcc5b56d619dc5ccac3047ec00e1ced3f4207  dsk_lane/dsk_lane_fast.lib
   a4b0d3a2100a1670b1b4e4573c6411b21180bb425e085fc4be78c4798f578bf2  dsk_lane/dsk_lane_fast_clocks.tcl
   60101a70a16b175a65f57f47770c2600be092582fba446dab533f2b31a8376e0  dsk_lane/dsk_lane_func.sdc
   da16083822e32445d3b3d2cb601083eec2ed4e1112aded7a46f90224d2d55080  dsk_lane/dsk_lane_shift.sdc
   f9873c451558d684b479615839a43af880cec961e2199531dc2da38d173a62c2  dsk_lane/dsk_lane_SS.spef
   f9873c451558d684b479615839a43af880cec961e2199531dc2da38d173a62c2  dsk_lane/dsk_lane_TT.spef
   f9873c451558d684b479615839a43af880cec961e2199531dc2da38d173a62c2  dsk_lane/dsk_lane_FF.spef
   33b8558adb675609b5744860f5ac3db783bcc86c8f173452e60e36a730437df6  dsk_top/dsk_top.gds
   f794c0e7f0a8fdac7dcd71f62e038f6fc27451b440de93dafa311973e0dadd71  dsk_top/dsk_top.v
   71a7688910ba9a467b715d447a2548458aa5145830c76feb85256b8c9fd2e7e3  dsk_top/dsk_top_func.sdc
   3da478cc7c86857d128a00ba6166a0b392750cecd0238939034c262aef7612f3  dsk_top/dsk_top_shift.sdc
   a218871b2e04fbc2165d28b4d92417bd19dafb49150d74efae827ddf26191282  dsk_top/dsk_top_SS.spef
   a218871b2e04fbc2165d28b4d92417bd19dafb49150d74efae827ddf26191282  dsk_top/dsk_top_TT.spef
   a218871b2e04fbc2165d28b4d92417bd19dafb49150d74efae827ddf26191282  dsk_top/dsk_top_FF.spef

4 Rebuild on a new machine
==========================

Release 1.5 was rebuilt from committed files on a new machine of the same
size (15 cores, 47 GB), as one ``make signoff`` and one ``make handoff``
from an empty build folder on commit c3c9f5c, whose RTL, constraint and
flow files equal af2a9a4's (it changes documents, records and the bad
inputs of ``make check-cases``). It started at 19:35:19 and ran
beside a CI run for its first 25 minutes. The lane's hold database has
the SHA-256 of R16's (4a1e369f...), the top's routed netlist after the
repair round that of T16e (f794c0e7...), and both sign-off runs pass
``record`` with every recorded figure. This machine took about twice
release 1.4's step times.

.. code-block:: text

   make signoff: c3c9f5c, flow threads 12, sign-off jobs 3 (lane) and 10 (top)
   lane-flow       1:18  pass
   lane-hold       0:41  pass
   lane-views      0:02  pass
   lane-signoff    1:01  SIGNOFF PASS dsk_lane: 29 passed
   top-flow        1:23  pass
   top-eco         0:42  pass (one attempt, no DRT-1231)
   top-signoff     0:46  SIGNOFF OPEN dsk_top_irq (not signed off): 29 passed; open: ir
   top-ir          0:03  pass
   checks          0:49  FAIL (status 2): converter, capture gate and settings crossing could not run
   scan-sims       0:07  pass
   total           4:58

The three checks that failed could not run because the patched copy of
the sources was laid anew beneath them. The top's IR step, which started
while they ran, copies the sources again when a file under ``doc/`` has
changed, and the datasheets were being edited. They were run again in the
patched copy with the same settings (``make check-converter
check-capture-gate check-settings-cdc``) once nothing else used it.

The table gives the verdicts of the rebuild.

=========================================  ==========================================================
Run                                        Verdict
=========================================  ==========================================================
R16, ``dsk_lane``                          SIGNOFF PASS, 29 passed (``record`` among them)
T16e, ``dsk_top_irq``                      SIGNOFF OPEN, 29 passed; open: ir, tried again, 3.1127%
                                           on VSS at ``u_lane_yq`` (119.418, 32.929), the ``tool:``
                                           row
``make eco-check-top-ir``                  pass
``make eco-scan-sims``                     pass
Flat timing, clocks, Gray buses, latency,  pass, with the figures of section 2
SLVT, channels, RAM hold, RAM enable,
Farrow gate
Converter, capture gate, settings          capture gate and settings crossing pass; converter ports
crossing (run again)                       pass, hold cells 1,810 against 690 (the pending row)
``make handoff``                           PASS, 20 files, runs R16 and T16e
=========================================  ==========================================================

Of the hand-off's 20 files, 14 have the checksums of section 3. The SPEF
files (three a level, each level's one file) and the top's GDS have other
checksums. Each SPEF carries the time of its writing in its ``*DATE``
line and the GDS its dates, and the earlier files were not at hand to
compare the rest.

5 Flat checks on a parasitic set for each corner
================================================

The flat checks load both levels through ``scripts/flat_load.tcl``. When
one SPEF served both corners, it was read once into a parasitic set that
both scenes shared, and the fast scene then took the slow scene's pin
loads. On the lane alone, setup at FF into the regfiles read 236.45 ps
that way against 228.59 ps in a session of its own. The loader now reads
a set for each corner. The flat checks were run again on the rebuilt
T16e in a copy of the patched sources with the new loader (``make
check-flat-timing``, ``check-flat-clocks`` and ``check-converter``); the
SS figures did not change.

The table compares the FF figures.

=========================================  ==================  ==================
Figure at FF                               Shared set          Set for each corner
=========================================  ==================  ==================
Hold, port to top (``tap_data[61]``)       +7.5 ps             +5.5 ps
Hold, lane to lane                         +7.6 ps             +11.0 ps
Hold, lane to top                          +10.0 ps            +7.5 ps
Hold, top to top                           +9.3 ps             +10.3 ps
Hold into the RAMs                         +19.3 ps            +25.7 ps
Converter port hold                        +29.1 ps            +27.8 ps
``core_clk`` insertion and skew            321.1 and 56.2 ps   330.3 and 60.3 ps
Lane clock insertion and skew              72.9 and 29.5 ps    77.7 and 31.7 ps
``hclk`` insertion and skew                166.9 and 16.5 ps   173.9 and 14.7 ps
=========================================  ==================  ==================

Every check passes as before, and the converter hold cells stay at 1,810
against 690. The five bad inputs of the checks that use the loader were
run with it, with the commands of ``make check-cases``, and each fails on
its limit:

.. code-block:: text

   FAIL  port to lane core_clk to core_clk         -37.0  scan_in[13] -> u_lane_yq/u_horner_1/...
   FAIL  converter hold at fast: -66.4 ps
   FAIL  skew core_clk slow 172.2 ps over 100 ps, u_lane_xi/u_ram_a/u_regfile/rclk to u_lane_yq/...
   FAIL  skew lane_clk3 slow 134.0 ps over 100 ps, ... to u_lane_yq/u_ram_a/u_regfile/wclk
   FAIL  skew hclk slow 161.3 ps over 100 ps, ...

The other bad inputs of ``make eco-check-cases`` were not run again.

6 Bad inputs and the IR row on the new loader
=============================================

``make eco-check-cases`` was run in full on the rebuilt R16 and T16e at
commit 1266b39, in a clean clone whose build folder held the rebuild
(02:32 to 03:50, 78 minutes). Every one of the 16 bad inputs fails on its
limit, the five that use the new loader with the figures of section 5:

.. code-block:: text

   PASS  gray_bus: FAIL  spread u_pointer/u_write_sync  266.2 ps, at most 250
   PASS  ram_enable: FAIL  ram_enable edges: ... snapshot RAM enabled with no beat to write and the link open
   PASS  farrow_gate: FAIL  farrow_gate delays: ... u_lane_xi: Farrow clock gate enabled while the lane does not run
   PASS  capture_gate: FAIL  capture_gate delays: ... (and open before the start)
   PASS  settings_cdc: FAIL  settings_cdc: trial 6 (toggle 0.05 ns, flag 0.79 ns, ...)
   PASS  latency: FAIL  latency XI  17 cycles over 8 words, at most 16, one value for every delay
   PASS  top_ir: FAIL  ir VDD 30.09% (at most 2.5%), ...
   PASS  slvt: FAIL  SLVT share dsk_lane  44.4%, at most 28%
   PASS  channels_lane: FAIL  utilization  66.9%, outline 54% at the floorplan, own tolerance +- 3 points
   PASS  channels_top: FAIL  channel u_lane_xq u_lane_yi  20.00 um, at most 12
   PASS  reset_x: FAIL  u_lane_xi.out_valid unknown from 0.000 ns after the release (4 events), now 1
   PASS  flat_timing: FAIL  port to lane core_clk to core_clk  -37.0  scan_in[13] -> u_lane_yq/...
   PASS  converter: FAIL  converter hold at fast: -66.4 ps
   PASS  flat_clocks: FAIL  skew core_clk slow 172.2 ps over 100 ps, ...
   PASS  flat_clocks_inverted: FAIL  skew lane_clk3 slow 134.0 ps over 100 ps, ...
   PASS  flat_clocks_hclk: FAIL  skew hclk slow 161.3 ps over 100 ps, ...

The ``ir`` row was tried again alone on T16e with sign-off 1.6d
(``signoff run signoff/dsk_top_irq.toml --only ir``, 12 minutes at 4
cores). It reads what the full run read:

.. code-block:: text

   fail drop/VSS: 3.1127 % (at most 2.5), 21.8 mV at u_lane_yq (119.418, 32.929) [open: tool: ...]
   note: static, with ideal supplies: VDD at the 359 points of power.sources; VSS at the 311 points of power.sources
   SIGNOFF PARTIAL dsk_top_irq (not signed off): 0 passed; open: ir; ...

The row stays open as a ``tool:`` row, with ``make eco-check-top-ir``
standing in (1.65% VDD, 1.48% VSS).
