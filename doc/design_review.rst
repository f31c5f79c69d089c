.. ==========================================================================
.. design_review.rst
.. Review findings against the plan and their fixes
.. ==========================================================================

=====================
Design Review Record
=====================

1 Scope
=======

The plan of the aligner was reviewed twice against its requirements, by
working concrete cases through it: ordinary operation, limits with errors
and mode changes, and the budgets of area, pins, timing, clocks and power.
Each finding below names its failing case, its severity, the change made,
and the test or run that covers it. Serious findings each have a testbench
run or a layout run.

2 First round
=============

The first round found the following faults.

====  ========  ====================================================  ====================================================  ==============================
ID    Severity  Failing case                                          Fix                                                   Covered by
====  ========  ====================================================  ====================================================  ==============================
O1    serious   The estimator took a residual skew as absolute:       Every estimator output is a correction to the delay   bench ``test=estimator``
                after acquisition moved XQ by 10 samples, tracking    in force. After a reset and every step the profile    (skew step after lock,
                still looked near lag 10 and walked it back. The      is reloaded from a fresh snapshot after a settable    reset from power-up)
                profile also kept most of its pre-step shape.         wait (interface 4.4).
O2    serious   Lanes started reading on their own, so a late         One common read count, started when every lane        bench ``test=start``
                synchronizer put XQ two words behind XI.              reports the start depth, broadcast through equal
                                                                      pipelines.
O3    serious   A one-word lookahead made the latency 10 or 9         The read address advances one word per cycle; the     bench ``test=delays``
                cycles depending on its state.                        integer delay is a coarse word offset plus a fine
                                                                      offset in a four-word delay buffer; the latency is a
                                                                      fixed pipeline of 12 cycles.
O4    minor     The tracking error scaled with the square of the      The error is normalized by the XI profile energy.     bench ``test=estimator``
                tap magnitudes.
O5    minor     A snapshot waiting for its pass could be              ``tap_ready`` falls after the last beat and rises     bench ``test=taplink``
                overwritten during a long acquisition pass.           once the pass has read the snapshot.
O6    minor     The profile update truncated, so P stopped short of   Round to nearest.                                     model self-test, bench
                a constant S.                                                                                               ``test=estimator``
L1    serious   A lane reset alone, or a core reset alone, left       Both halves of a lane buffer take the AND of the      bench ``test=resets``
                the buffer's pointers inconsistent until the next     lane and core resets; a lane restarted alone loads
                core reset.                                           its write pointer from the read count it sees.
L2    serious   Clock gates shut during reset left gated state        Every functional gate is forced open while its        four-state reset simulation
                unknown after reset.                                  domain is in reset.
L3    serious   ``tap_ready`` and ``out_valid`` with a late           Both are gated by the registered reset from the       bench ``test=resets``
                synchronous reset accepted a beat in reset.           first edge at which the reset is sampled.
L4    serious   The first AHB access after ``hresetn`` was lost in    ``hresetn`` is a synchronous input of ``hclk``.       bench ``test=resets``
                a two-flop release.
L5    serious   After an even number of commits a reset of one        Each reset's end starts exactly one full transfer     bench ``test=ahb``
                side left the core and AHB on different settings.     from stable shadows.
B1    serious   Lanes flush with the west edge left no room for the   A top-level column about 4 um wide on the west edge   floorplan check
                top's west port buffers.                              and 2 um margins north and south of the lane stack.
B2    minor     The latency count varied with the lookahead.          Fixed with O3.                                        bench ``test=delays``
B3    minor     The IR-drop split put the margin at the wrong level.  0.5% inside a lane, 2.5% at the top.                  IR check at both levels
B4    minor     Mirrored top RAMs faced their pins onto the die       R0 or MX, pins toward the estimator.                  floorplan check
                edge.
====  ========  ====================================================  ====================================================  ==============================

3 Second round
==============

The second round worked five further cases through the plan. Each held for
the plan as it then stood, and each was fixed in the specification before
the RTL was written.

====  ========  ====================================================  ====================================================  ==============================
ID    Severity  Failing case                                          Fix                                                   Covered by
====  ========  ====================================================  ====================================================  ==============================
R1    serious   ``lane_rst_n2`` falling just before a ``core_clk``    The lane reset reaches core logic only through a      bench ``test=resets``,
                edge cleared core-side registers and ``out_valid``    synchronizer. ``core_rst_n`` is a synchronous input   crossing check
                between edges, while the top and the equalizer ran    of ``core_clk`` with a timed budget, registered once
                on.                                                   at the top.
R2    serious   YQ's converter started 30 words after the others,     The top sends one common start event once every       bench ``test=start``
                and each lane wrote its own first valid word at       enabled lane has seen input; every lane starts
                address 0, so YQ paired with XI data 480 samples      writing at address 0 when the event arrives.
                older.
R3    serious   A lane restarted alone loaded an old read pointer     The read count's Gray register survives a lane        bench ``test=resets``
                plus the start depth and came back 8 words off.       reset; the write pointer loads the synchronized read
                                                                      count plus the occupancy reference plus the crossing
                                                                      allowance of 5 words.
R4    serious   The profile was reloaded before the equalizer had     The wait runs first; the first snapshot that begins   bench ``test=estimator``,
                re-adapted, so a 10-sample correction was applied     after it reloads the profile, and only then does the  model
                twice.                                                estimator act.
R5    serious   A one-word gap in ``adc_valid`` held the write        The write pointer advances in every lane cycle once   bench ``test=start``
                pointer and shifted the tributary by 16 samples       started; a word taken with ``adc_valid`` low is
                without a flag.                                       marked invalid and clears ``out_valid`` for the
                                                                      words that use it.
====  ========  ====================================================  ====================================================  ==============================

4 Later changes
===============

The first routed runs (R3 for the lane, T2 for the top) and flat timing
across both levels changed the budgets, the views and the floorplan. Each
change below was worked through in the same way as the plan.

====  ========  ====================================================  ====================================================  ==============================
ID    Severity  Failing case                                          Fix                                                   Covered by
====  ========  ====================================================  ====================================================  ==============================
C1    serious   The top reads the lanes as views and sees no          The top's setup budget for the converter ports        ``make check-flat-timing``
                register of ``lane_clk<t>``, so its converter budget  counts from the lane's clock pin plus the late        (R4 and T3: +7.9 ps), top
                counted from the port's edge, 200 ps before the       arrival of the lane's reference register, which the   sign-off ``slack`` (T2
                capture registers' mean arrival. Hold delay added     view session writes per corner. Hold keeps the        re-timed: -50.4 ps seen at
                for that edge then took setup: flat, the converter    port's edge.                                          the top, -65.1 ps flat)
                words missed by 65.1 ps while the top passed them.
                The lane clock chains' scan inputs had the same
                fault (C7).
C2    moderate  The lane's views held arcs taken at an ideal input    Setup arcs are taken at 100 ps (SS), hold arcs at an  ``make check-flat-timing``,
                edge. At a pin driven with 76 ps, ``rd_count``'s      ideal edge, clock pins at the top's clock edge, and   top sign-off ``electrical``
                setup was 25 ps short of flat timing.                 each data pin declares its edge as max_transition.
C3    moderate  The lane clock's chain ended mid-lane, about 115 um   Chain 0's ports sit at the lane's west end, by the    top sign-off ``slack``
                from its flops, and left the lane 400 ps after the    write registers, and the top's ``scan_in[0]`` and     (``output_setup``)
                top's clock edge: the top's scan output missed its    ``scan_out[12]`` follow them.
                half-period budget by 81 ps.
C4    moderate  Scan links stitched before the tree changed clock     Chains are ordered again by clock leaf after the      lane sign-off ``slack``,
                leaf at 2,800 links, and a 20 ps hold margin          tree, and the hold margin is 15 ps. A link on one     ``make check-channels``
                buffered links on one leaf too: 6,864 hold buffers    leaf has 15 to 18 ps of hold slack at FF by itself.
                and 58.4% utilization against 54%.
C5    serious   A cell in the 2.16 um gap between the top's RAMs      A placement blockage over the gap, a RAM grid halo    top sign-off ``ir``
                dropped 6.65% (VDD) and 9.02% (VSS), and the RAMs'    of 0.54 um, and M5 straps every 1.08 um and M6 over
                own pins 4.3%, against 2.5%.                          each RAM.
C6    serious   With each lane's 57.67 mW drawn over its M6 pins,     M7 every 2.7 um, M8 and M9 2 um wide every 4.8 um,    ``make check-top-ir``, top
                T3's grid (M8 and M9 1.6 um wide, M7 every 10.8 um)   and each pad feeds its straps along its whole         sign-off ``ir``
                fed at one point a strap dropped 8.0% (VDD) and       footprint. T3's database regridded so drops 1.18%
                8.3% (VSS) at the die's south-west corner, against    and 1.48%.
                2.5%. The kit gives M7 to M9 0.4 ohm a square.
C7    moderate  The lane clock chains' scan inputs had C1's fault     Their setup counts from the lane's clock pin plus     ``make check-flat-timing``,
                (-129.2 ps flat, T3). The converter's hold minimum,   the reference arrival, as the converter words'. The   top sign-off ``slack``
                set before the pin-referenced maximum, took the pin   minimum of both takes back the clock's early
                reference too and started 17 ps late: func passed     arrival at the lane pin, so that hold counts from
                what shift failed by 3.3 ps.                          the port's edge in both modes.
C8    moderate  The lane's views held nominal setup and hold arcs:    Each input's setup and hold value moves by the        ``make check-flat-timing``,
                ``write_timing_model`` writes the same file with and  change in its worst path between the derated and      T6's own timing at global
                without the SDC's derates. At SS, ``rd_count[1]``     the nominal analysis, edge by edge (646 of 649        route (-3.0 ps setup at
                needs 304.0 ps of setup where its arc read 265.2 ps,  values at SS, +1.7 to +38.7 ps). The top derates      ``rd_count``, which flat
                so the top and its sign-off saw up to 38.7 ps of      the lane's clock-to-output arcs as cell delays        timing had missed on T4e
                setup and about 20 ps of hold that flat timing did    itself.                                               while the top passed it),
                not: flat missed by -9.3 ps on T4e where the top                                                            and flat timing and sign-off
                passed.                                                                                                     of T6w (+15.1 ps and +4.5 ps)
====  ========  ====================================================  ====================================================  ==============================

5 Capture clocking
==================

The change of section 3.1 of the specification (the lane clock's capture
branch, the write side beside the clock pin and the regfile written on the
falling edge) was reviewed against the requirements and the change plan
alone, before it was built. The plan as reviewed wrote the regfile on the
rising edge. The review reported the following faults.

====  ========  ====================================================  ====================================================  ==============================
ID    Severity  Failing case                                          Fix                                                   Covered by
====  ========  ====================================================  ====================================================  ==============================
K1    serious   With 129 capture registers at about 35 ps (SS) and    The write side is held in the west strip, so its      lane sign-off ``clocks``,
                117 write-side registers on a four-stage tree (about  tree is two stages deep. The figure that holds is     ``make check-converter``
                143 ps), the capture registers lie 51 ps before the   the routed one: capture and write-side means at SS
                lane clock's mean, outside the 44 ps window of the    and FF are measured by the check and the registers
                port registers, and the skew to the regfile clocks    on port paths by sign-off.
                is over 100 ps.
K2    serious   Capture register to regfile write data at FF: about   The regfile writes on the falling edge of the lane    ``make check-converter``
                28 ps of clock to output and wire against 50 ps of    clock (``dsk_eb_ram``), half a period after the       (capture to regfile count),
                hold, 8 ps of uncertainty and a lead of only 5 to 8   capture. Hold on that path becomes a half period and  lane sign-off ``slack``
                ps, so all 128 bits of each lane are 24 to 27 ps      setup has 444 ps less the capture register's delay.
                short and take two or three delay cells each.
K3    moderate  The top's clock buffer now drives eight gates, two    The budget is taken from the extracted lane port      ``make check-converter``
                buffers and the root of the lane's tree, and every    net at both corners, and the remaining hold delay is
                picosecond it loses adds to the hold delay of all     counted by level.
                516 converter bits, about two or three delay cells a
                bit.
K4    moderate  Only the 800 ps bound covers the Gray buses, which    ``make check-gray-bus`` measures delay and bit to     ``make check-gray-bus``
                now run 200 um from the write side to the core side,  bit spread of both buses on the routed lane at SS,
                so bits at 150 and 700 ps pass it with 550 ps of      where both are largest.
                spread.
K5    moderate  The 64 valid marks move 200 um from their readers     Each mark is read at least the start depth of 8       lane sign-off ``crossings``,
                on ``core_clk`` with no bound.                        words after it is written, and the lane's SDC bounds  ``constrained``
                                                                      every path from ``lane_clk`` to ``core_clk`` at 800
                                                                      ps, the marks included.
====  ========  ====================================================  ====================================================  ==============================

On the release run of 1.1 (R11 and T10e): K1, the lane's sign-off passed
``clocks`` with the lane clock's port registers within 24.0 ps of their
mean at SS (window 44 ps), the capture registers at 76.6 to 90.8 ps and
the write side at 107.4 to 128.8 ps from the block's port. K2, no delay
cell lies between a capture register and its regfile, and the lane's
sign-off passed ``slack``. K3, the converter paths carry 1,823 hold-delay
cells, over the bar of 690; that finding stays open (specification,
section 3.1). K4, the Gray buses' worst bit is 264.2 ps with 62.6 ps of
spread. K5, the lane's sign-off passed ``crossings`` and ``constrained``.

6 Slip interrupt ECO
====================

The change plan of release 1.2 (specification, section 10, and the interface
datasheet's changes) was reviewed against the requirements and the change
plan alone, before the ECO was run. The review reported the following
faults.

====  ========  ====================================================  ====================================================  ==============================
ID    Severity  Failing case                                          Fix                                                   Covered by
====  ========  ====================================================  ====================================================  ==============================
S1    serious   An enabled flag reaches the ``STATUS`` copy at edge   The interrupt register's next state also takes the    bench ``test=irq`` (flag one
                e-1 and ``hresetn`` is first sampled low at e. A      ``hresetn`` input as it is sampled, so ``hirq`` is    edge ahead of the reset),
                register cleared by the registered reset alone        low after every edge that samples it low. The         ECO sign-off ``equiv``
                rises at e and falls at e+2, against the table's      datasheet states that the reset wins (interface
                latency of 0 and the rule that ``hirq`` is 0 during   6.4).
                the reset.
S2    serious   The plan named the duty-cycle requirement but gave    The range is derived from the routed lane at SS and   lane ECO sign-off
                no range, no constraint for the top's lane clocks     FF, stated in the interface datasheet (5.3) and the   (``dsk_lane_eco``),
                and flat timing, and no course if the frozen lane     integration notes, and timed at both ends in the      ``make check-flat-timing`` in
                fails. A 45/55 clock takes 44.5 ps from the           lane's and the top's constraints, which flat timing   the patched copy
                half-period path, and one waveform times only one     reads. A lane that fails would take a scripted lane
                end.                                                  ECO.
S3    serious   An interrupt handler writes ``CLEAR`` and             Bounds counted from visible events: ``hirq`` rises    bench ``test=irq`` (clear
                ``COMMIT`` and polls ``COMMIT`` bit 0, which reads 0  at most 10 ``hclk`` cycles after a slip and falls     latency against the bound)
                about 4 cycles later, while ``hirq`` falls only       at most 12 after the ``COMMIT``. The datasheet
                after the status handshake, about 10 cycles later.    states that ``COMMIT`` bit 0 clears first and that
                The handler returns with ``hirq`` high.               a handler waits for ``STATUS`` or ``hirq``.
S4    moderate  The new gate and flop load the ``hclk`` register      Sign-off times every ``hclk`` endpoint at SS and FF   ECO sign-off ``slack``,
                tree, so every sink below them moves, and             on the ECO'd top. ``data_index[0]`` SI may take a     ``clocks``
                ``data_index[0]`` SI, a 1.1 endpoint, now has a new   delay cell like the new registers' inputs.
                driver with no planned hold fix.
S5    moderate  After a lane or core reset with the flag enabled      The datasheet states that neither reset sets a slip   bench ``test=irq`` (each
                and clear, the plan does not say whether the          flag by itself, since the restart and the start keep  reset alone)
                restart's realignment raises ``hirq``.                each lane inside the elastic margin (interface 5.2).
====  ========  ====================================================  ====================================================  ==============================
