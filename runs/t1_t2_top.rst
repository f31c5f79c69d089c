.. ==========================================================================
.. t1_t2_top.rst
.. First routed runs of the top
.. ==========================================================================

====================================
T1 and T2: Top Routing at 889 ps
====================================

1 Runs
======

T1 was a trial. It took the top from its RTL (commit 8d7de65) through
placement, clock tree and global routing on 6 threads, with views of the
lane that were written from R3's clock-tree database with placement
parasitics (``DSK_VIEW_STAGE=4_cts``), so that the top could start before
the lane was routed. Its purpose was to find the top's own problems early,
and none of its figures is a hand-off figure.

T2 is the hand-off run. It took the top from its RTL to GDS on 8 threads
with the views of the routed lane R3 (``make lane-views``), with the flow
of commit d53cf24, and then through ``signoff run
signoff/dsk_top.toml``. Synthesis to placement took 18 minutes, the clock
tree 28, global routing with its repair 14, detailed routing 45 and the
final report 3.

2 Trial findings
================

* With views written from the lane's floorplan, one lane pin carried
  6,262 fF and 155 pins 0 fF, and timing-driven placement stopped at
  ``[CRITICAL RSZ-2008] buffering pin input626/Y: wire step options
  empty``. Views from the clock-tree database served.
* The global router counts M7 over the lanes as full. A probe of the
  trial database found no M6 or M7 guide over a lane in any net, with the
  lane abstract's M6 blockage removed and with all of its blockages
  removed. Every net whose pins lie on either side of a lane must
  therefore go round it by the west column or the east strip.
* Global routing failed twice (``GRT-0116``) on single nets routed straight
  across a lane, each with 114 or 115 overflows on M3: ``test_mode`` (one
  net to the four lanes' north-edge pins), ``scan_en`` through a placement
  buffer in the channel below XI, and a scan input buffered in the wrong
  channel. A trial route of the failing database with 50 rounds of rip-up
  ended clean.
* At global route, the lanes' scan inputs from the north edge missed the
  half-period budget by up to 394 ps (``scan_in[15] ->
  u_lane_yq/scan_in[3]``), since each net ran down the west column.

Commit d53cf24 answers these: the scan ports of lanes XQ, YI and YQ enter
from the west edge at their channels, YQ's outputs leave by the south
edge, ``scan_en`` and ``test_mode`` reach the three lower lanes through a
buffer each in the west column (``top_lane_feeds.tcl``), and global
routing has 100 rounds of rip-up. The specification, section 7, records the
change of scan sides.

3 Clock tree
============

The top's ``core_clk`` trunk is balanced against the lanes' own latency,
which the views give as 254 ps at SS. The repair stage after the tree
(``top_clock_repair.tcl``) adds buffers ahead of each lane pin and each
clock gate until it lies near the mean of the top's registers, and feeds
again any leaf more than 5% of the period from it. The table gives the
mean arrival of each group at SS from the flow's clock report.

==================================  ===========  ============
Group                               Arrival ps   From mean ps
==================================  ===========  ============
Top registers on core_clk           410.5        -16.5 to +40.4
u_lane_xi registers                 424.0        +13.4
u_lane_xq registers                 406.8        -3.7
u_lane_yi registers                 406.1        -4.4
u_lane_yq registers                 413.5        +2.9
u_profile_ram                       411.1        +0.5
u_snapshot_ram                      409.5        -1.0
==================================  ===========  ============

The repair stage took 27 of the tree's 28 minutes, mostly in the nine
leaf moves, each of which retimes the whole design.

4 Routing
=========

Global routing ended with no overflow before and after its repair.
Detailed routing ended with an empty violation report
(``5_route_drc.rpt``). The flow's final report gave the following.

=======  =======  ==========  ==========  =======  ============================================
Check    Corner   Worst ps    Total ps    Failing  Worst path
=======  =======  ==========  ==========  =======  ============================================
setup    slow     +3.2        0           0        core_reset -> u_status/u_held_gate/u_icg/ENA
setup    fast     +164.9      0           0        tap_valid -> u_tap/u_buffer_gate/u_icg/ENA
hold     slow     +27.2       0           0        g_out[1] data_stage -> u_status/status_held
hold     fast     -0.6        -0.6        1        scan_in[12] -> u_lane_yq/scan_in[0]
=======  =======  ==========  ==========  =======  ============================================

The top holds 25,212 cells of its own (3,881 flops, 4,973 repair buffers,
4,988 taps besides), and each lane 59,641, about 264,000 in all.

5 Sign-off
==========

The whole run ended ``SIGNOFF FAIL dsk_top (not signed off): 23 passed;
failed: structure, crossings, ir, slack, electrical, levels``. DRC (the
ASAP7 deck, no class beyond a stock block's), LVS, routing, equivalence,
gate simulation from every start, clocks, power, coverage and mutants
passed. The failing lines and what follows from them:

::

   FAIL  structure  unread_input: 10 unread inputs not listed under [[allow]]: htrans[0], hwdata[22] ...
   FAIL  electrical port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]
   FAIL  slack      output_setup/func/SS: -0.080986 ns, u_lane_xq/scan_out[0] to scan_out[4]; 4 of 571 endpoints
                    hold/func/FF: -0.000582 ns, scan_in[12] to u_lane_yq/scan_in[0]; 1 of 8539 endpoints
   FAIL  crossings  other/u_lane_xi.scan_out: matches no crossing that an earlier entry has not taken
   FAIL  ir         drop/VDD: 6.6503 % (at most 2.5), 46.6 mV at hold5192 (273.915, 144.99)
                    drop/VSS: 9.0194 % (at most 2.5), 63.1 mV at hold5192 (273.915, 144.72)
   FAIL  levels     dsk_lane: no run of its own has judged this GDS

* ``structure`` and ``crossings`` were configuration. No register has a
  field in ``hwdata[30:22]`` and the slave does not need ``htrans[0]``, so
  these inputs are now allowed with that reason, and the crossing entry
  for the lanes' scan outputs, written while the lanes held them low, is
  gone. Both checks pass alone on T2 with the new configuration.
* ``levels``: making the slew repair's target rebuilt the lane's base GDS
  (the flow's finish step ran again on dates), so the lane's first R3 run
  had judged another file. The lane's second R3 run, on the same GDS as
  T2, is OPEN, and levels is then open too.
* ``electrical``: the top stitches its chains after its port buffers, as
  the lane did before it buffered its ``scan_out`` ports in the tree
  stage. The top needs the same step.
* ``slack``: the lanes' scan outputs leave the lanes about 400 ps after
  their clock pins, which leaves no room for the top's wire within the
  half-period budget in mode ``func``. Shift mode meets it by 4 ns. The
  hold miss of 0.6 ps at FF is one scan input into YQ.
* ``ir``: the cell lies in the 2.16 um gap between the two RAMs at the east
  edge, where ``core_clk`` and ``core_rst_n`` enter. The RAMs' grid halos
  leave no M5 or M6 strap there, so its rows are fed along M1 and M2 from
  the strip's straps. The gap needs straps of its own or no cells.

The table gives sign-off's main figures for T2.

==========================  =============================================
Figure                      T2
==========================  =============================================
Setup, func SS              +3.25 ps on registers; -81.0 ps at scan ports
Hold, func SS and FF        +27.2 ps and -0.6 ps
Setup, shift SS             +402.6 ps
Port register skew, SS      40.4 ps (at most 44.5)
IR drop VDD, VSS            6.65%, 9.02% (limit 2.5%)
Power at TT                 22.53 mW, top's own cells and RAMs
Cells (buffers aside)       19,679 (at most 42,000)
Die                         79,376 um2
Mutants                     28 of 30, 17 of 20 in control
Verdict                     FAIL
==========================  =============================================

6 Flat timing and clocks
========================

``make check-flat-timing`` and ``make check-flat-clocks`` read both levels'
final netlists with the flow's extracted SPEF, the lane's under each of
the four instances. Before this run each SPEF read replaced the one before
(this OpenSTA keeps one parasitics set a scene), so earlier flat figures
had wires on one lane only; both checks now read all five files into one
named set for each corner.

Flat setup at SS misses in three classes in mode ``func``: the converter
inputs into the lanes' write registers by 65.1 ps on all four lanes
(``adc0_data[23]`` and its peers), ``u_start/rd_count`` into
``u_lane_yq/u_valid/read_ok`` by 32.7 ps, and ``tap_last`` by 0.6 ps.
The top's own run, which times each lane by its Liberty view, met the
first two. The likely cause, not yet confirmed path by path, is that
flat, the input budget counts from the mean arrival of the lane clock at
the lanes' registers (212 ps), while the top's own run, which sees only
the lane pins, counts it from about 33 ps. Hold is met at SS and FF (worst
+2.2 ps at FF, top to top), and every class of mode ``shift`` is met.

Insertion and skew, flat from the block ports, with every register and
macro clock pin:

=========  =========  ============  ========  ============  ========
Clock      Sinks      Insertion SS  Skew SS   Insertion FF  Skew FF
=========  =========  ============  ========  ============  ========
core_clk   26,451     493.3 ps      79.8 ps   297.0 ps      58.3 ps
lane_clk*  246 each   212.5 ps      44.1 ps   121.3 ps      27.1 ps
=========  =========  ============  ========  ============  ========

7 Not run
=========

No whole sign-off run of the top followed the configuration fixes. The
fixes for ``electrical``, ``slack`` and ``ir`` need a new top run.
