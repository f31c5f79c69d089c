.. ==========================================================================
.. r16_t15_release.rst
.. Release 1.4's run: the lane's hold round and the top's moved tree buffers
.. ==========================================================================

=====================================================
R16 to T15e: the Lane's Hold Round and Release 1.4
=====================================================

1 Runs
======

Release 1.4 lays out release 1.3's RTL again with two flow mends: the
hold round on the routed lane (``make lane-hold``, variant ``hold``) and
the top's tree buffers moved to the centre of their registers
(``top_clock_repair.tcl``). It closes two misses of release 1.3: the top's
clock slew of 60.409 ps at TT and the flat hold of -0.2 ps at FF inside
lane YI.

* R16, T15 and T15e: ``make signoff SIGNOFF_FLAGS=--record`` from an empty
  build folder on a clean clone of commit 4adc09e, started at 08:16:06.
  The lane's flow, hold round, views and sign-off and the top's flow ran
  there. The top's repair round stopped in detailed routing with
  DRT-1231 (a pin without access point on ``g_out[1].u_out/data_stage[103]``
  D, a net the round did not touch).
* Commit 12dd371 adds ``eco_round.sh``, which runs a round again with that
  pin's net routed anew. The clone pulled it and ran the repair round and
  the steps after it with the step functions of ``scripts/make_signoff.sh``.
  Because the commit changed the hold round's inputs, ``make lane-hold``
  ran once more: its database has the same SHA-256 as the one R16's
  sign-off judged (4a1e369f...), and its views are byte-equal. The top's
  flow stamp was adopted (``ADOPT_STAMPS=1``): its only changed input was
  the lane GDS, streamed again with new dates. The top's first sign-off
  then failed ``levels`` on that GDS, since no lane run had judged its
  bytes. The lane GDS that R16 judged differs from the new one only in the
  dates of its BGNLIB and BGNSTR records. It was rebuilt byte for byte
  (SHA-256 45ae7633...) by writing the date 09:15:35 back, and the top's
  sign-off ran again.

.. code-block:: text

   make signoff: 4adc09e, then 12dd371 from top-eco on
   lane-flow       0:41  pass
   lane-hold       0:18  pass
   lane-views      0:01  pass
   lane-signoff    0:35  SIGNOFF PASS dsk_lane: 28 passed
   top-flow        0:41  pass
   top-eco         0:12  FAIL (DRT-1231), at 4adc09e
   top-eco         0:36  pass, at 12dd371 (two attempts)
   top-signoff     0:27  SIGNOFF FAIL dsk_top_irq: 28 passed; failed: levels
   top-ir          0:02  pass (1.64% VDD, 1.48% VSS)
   checks          0:36  FAIL: check-flat-timing, check-converter
   scan-sims       0:05  pass
   top sign-off, again with the judged lane GDS:
                   0:27  SIGNOFF OPEN dsk_top_irq (not signed off): 28 passed; open: ir

2 Results
=========

* R16 (``dsk_lane``): SIGNOFF PASS, 28 passed. Setup +13.5 ps at SS, hold
  +5.6 ps at FF (``adc_valid``, a port), clock slew 42.8 ps at TT, die
  15,004 um2, cell area 7,693.2 um2, power 57.83 mW. The hold round put 9
  RVT BUFx2 at 8 endpoints (1.9 to 11.5 ps before); the worst
  register-to-register hold at FF after it is 10.3 ps
  (``u_valid/window_valid`` SI).
* T15e (``dsk_top_irq``): SIGNOFF OPEN, 28 passed; open: ir, the ``tool:``
  row (3.11% on VSS at lane YQ's terminal). Clocks pass: slew 45.5 ps at
  TT (``u_target/delay_target[61]``). Setup +17.6 ps at SS, hold +8.4 ps
  at FF, die 79,376 um2, cell area 3,639.2 um2. The top's tree moved three
  ``u_tap/buffer_clk`` buffers, 20 um each.
* Checks: flat clocks pass (``core_clk`` 534.3 ps and 81.4 ps of skew at
  SS, lane clocks 126.8 and 50.2 ps, ``hclk`` 286.2 and 15.9 ps); Gray
  buses 277.8 and 143.1 ps; the top's own IR 1.64% VDD and 1.48% VSS;
  latency, SLVT, channels, reset-x, RAM enable, gates and settings
  crossing pass. Flat hold inside the lanes is +7.6 ps at FF (lane YI).
* Missed: flat hold at FF -1.8 ps on ``tap_data[43]`` into
  ``u_tap/snapshot_data[43]`` D, a port path that the top's sign-off meets;
  converter hold cells 1,810 against 690 (the pending row).
* Scan: lane 4 chains, 5,952 flops; top 20 chains, 27,682 flops; the cut
  chain fails as required.
