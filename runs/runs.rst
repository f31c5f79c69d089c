.. ==========================================================================
.. runs.rst
.. Table of the implementation runs
.. ==========================================================================

==============
Run Record
==============

The table lists every run that decided something. Timing is setup at SS
(0.63 V, 100 C) with 5% derates and the locked uncertainty. Hold, overflow
and DRC are given once the run reaches the stage that measures them.

===  ========  =======  =========  ======  ======  =======  ========  ==========  ============  =====================
Run  Level     Commit   Stage      WNS ps  TNS ps  Hold ps  Overflow  DRC         Area um2      Record
===  ========  =======  =========  ======  ======  =======  ========  ==========  ============  =====================
P1   dsk_lane  c1a8141  placement  +15.4   0       not run  not run   not run     15,004 (die)  ``p1_p2_place.rst``
P2   dsk_top   c1a8141  placement  +15.4   0       not run  not run   not run     76,490 (die)  ``p1_p2_place.rst``
R1   dsk_lane  81c3eaf  route      +7.96   0       not run  0         0 (router)  15,004 (die)  ``r1_lane_route.rst``
===  ========  =======  =========  ======  ======  =======  ========  ==========  ============  =====================
