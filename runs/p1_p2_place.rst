.. ==========================================================================
.. p1_p2_place.rst
.. First placement of both levels
.. ==========================================================================

=====================================
P1 and P2: First Placement at 889 ps
=====================================

1 Runs
======

Both levels were taken from the RTL through synthesis, floorplan, power grid
and placement with the flow of commit c1a8141, on 8 threads, without the
scan stitch stage that the same commit adds. Timing is at SS with ideal
clocks and placement parasitics, in mode ``func`` with its case analysis.

2 Size
======

The lane synthesized to about twice its planned size, so ``FARROW_TAPS``
stays at 4 and the outline was derived from the synthesized area at 54%.

=========  ============  =======  =====  ============  ===========  ==================
Level      Synth cells   Buffers  Ties   Scan flops    Sync flops   Die (um)
=========  ============  =======  =====  ============  ===========  ==================
dsk_lane   51,244        2,489    5      5,944         48           230.580 x 65.070
dsk_top    21,045        1,428    2      3,809         12           264.762 x 288.900
=========  ============  =======  =====  ============  ===========  ==================

Lane utilization is 53.6% (target 54). The top's channels between lanes are
8.08 to 8.15 um. SLVT is 0.2% of the lane's cells and 0.1% of the top's.

3 Timing
========

The worst setup slack of each class is listed below, in ps.

=========  =====================================  =======  ===============================================
Level      Class                                  Slack    Worst path
=========  =====================================  =======  ===============================================
dsk_lane   core_clk, register to register         +15.4    ``u_window/window`` to ``u_subfilter/sub``
dsk_lane   lane_clk, register to register         +326.5   ``u_write/capture_valid`` to ``u_write/marks``
dsk_lane   lane_clk to core_clk (max 800)         +393.8   ``u_write/marks`` to ``u_valid/read_ok``
dsk_lane   core_clk to lane_clk (max 800)         +649.6   ``u_pointer/reference`` to its synchronizer
dsk_lane   west inputs (460 budget)               +340.1   ``adc_data[125]``
dsk_lane   east outputs (250 budget)              +454.0   ``lane_status[11]``
dsk_top    core_clk, register to register         +15.4    ``u_estimator`` MAC alignment and add
dsk_top    hclk, register to register             +3200.5  AHB status registers
dsk_top    tap_ready (490 budget)                 +64.6    ``u_tap/snapshot_address`` to ``tap_ready``
=========  =====================================  =======  ===============================================

Before repair the lane missed by 27.6 ps on 91 sub-filter endpoints. Each
sub-filter output adds up to eight signed power-of-two terms in one cycle
(18 cell levels, about 760 ps of logic), which is an RTL cause. At the top
the estimator's profile update and MAC alignment are 15 logic levels each,
and the estimator's cells spread into the channel between XQ and YI because
the east strip is full beside the RAMs.

4 Follow-up
===========

The sub-filter sum is rewritten as a carry-save reduction inside its stage,
and the profile update takes a decoded shift select from the cycle before.
Both changes keep the arithmetic and the schedule.

5 Not run
=========

Clock tree, routing, hold at FF, IR drop, DRC and LVS were not run, and the
lane's timing views used by the top come from its placed database with
ideal clocks.
