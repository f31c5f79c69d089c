.. ==========================================================================
.. runs.rst
.. Table of the implementation runs
.. ==========================================================================

==============
Run Record
==============

The table lists every run that decided something. R2 ran on the working
tree of df51b1a with edits that landed, changed, in 6cd0446. T1 was a trial
of the top on early lane views; its figures are from its global route.
T2's worst setup is at the lanes' scan outputs; its registers meet setup
by 3.25 ps. T3a was a trial of the top on R4's tree-stage views, to global
routing. T3's database had seven net names fixed after routing (``make
top-port-nets``, no shape changed). R5 was stopped in sign-off on an
equivalence failure that the flow had made; its timing is its flow's
final report. T4 was built on R5's views and signed off with R6's. T4e is T4
after one repair round on its routed database (``make top-eco``). R7, T5
and T5e are one ``make signoff`` from a clean checkout; T5's figures are
its flow's report, T5e's setup and hold its flow's report, whose hold
sign-off read as -0.075 ps. T6 and T6e are the top on the derated lane
views (commit f6a9de1), by their flow's reports, with the flat check of
2e83bbe. T6w is T6 after the repair round with the hold window at the
lane clock chains, signed off within one ``make signoff`` from a clean
checkout of 1df3f6d whose build folder held R7 and T6. R8 and T7e are one
``make signoff`` from an empty build folder at 12 flow threads (commit
f7d15c8); they repeat R7 and T6w exactly. R9 and T8e are the release run
of release 1.0, one ``make signoff`` and one ``make handoff`` from an empty
build folder (commit 8c4ef94, whose design and flow files are 33bf36a's);
R9 repeats R8 exactly, and T8e differs from T7e from the top's global
route on. R9r and T8r rebuild release 1.0 from 8c4ef94 for the capture
clocking baseline, by their flow's reports; the lane's figures repeat R9's. R10 is
the lane with the capture branch, built from main's working tree at 8
flow threads, and T9 the top on its views, whose timing is flat timing
(func) before its repair round. T9p is T9's top with plain port buffers,
to its tree stage. R11, T10 and T10e are one ``make signoff`` from an
empty build folder (commit 458c283) that was cut off before the top's
``--release`` run and the hand-off. R12, T11 and T11e are the release run
of release 1.1, one ``make signoff`` and one ``make handoff`` from an
empty build folder (commit f6944a2, whose flow inputs are 458c283's);
they repeat R11, T10 and T10e exactly. T11i is the slip interrupt ECO of
release 1.2 on T11e's database, signed off with ``signoff/dsk_top_eco.toml``.
R13, T12, T12e and T12i are the release run of release 1.2, one ``make
signoff`` and one ``make handoff`` from an empty build folder, on the files
of commit 459d11d; T12e is T11e's repair round again, signed off only as the
ECO's start (its figures are T11e's), and T12i the ECO'd top. R13 is signed
off with ``signoff/dsk_lane_eco.toml``, under the duty-cycle constraint.
R14, T13 and T13e are the first run of release 1.3's RTL, and R15, T14
and T14e its release run, one ``make signoff SIGNOFF_FLAGS=--record`` from
an empty build folder; T14e is T14 after the repair round of commit
ebbc93b. R16, T15 and T15e are release 1.4's run: R16 is R15's flow
result after the lane's hold round (variant ``hold``), and T15e is T15
after the repair round of commit 12dd371. R16, T16 and T16e are release 1.5's
run, one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
af2a9a4 whose build folder held release 1.4's: the lane's steps were
taken from their stamps and R16 signed off again, T16 repeats T15 byte for
byte, and T16e is T16 after the repair round that mends the tap link's
registers to 25 ps. One ``make signoff`` from an empty build folder on
a new machine at c3c9f5c rebuilt R16 and T16e with the same databases
and figures. Their commits are those of the
files each step read.
Timing is setup at SS
(0.63 V, 100 C) with 5% derates and the locked uncertainty. Hold is the worst
of SS and FF. Hold, overflow and DRC are given once the run reaches the
stage that measures them.

====  ========  =======  =========  ======  ======  =======  ========  ==========  ============  =====================
Run   Level     Commit   Stage      WNS ps  TNS ps  Hold ps  Overflow  DRC         Area um2      Record
====  ========  =======  =========  ======  ======  =======  ========  ==========  ============  =====================
P1    dsk_lane  c1a8141  placement  +15.4   0       not run  not run   not run     15,004 (die)  ``p1_p2_place.rst``
P2    dsk_top   c1a8141  placement  +15.4   0       not run  not run   not run     76,490 (die)  ``p1_p2_place.rst``
R1    dsk_lane  81c3eaf  route      +7.96   0       not run  0         0 (router)  15,004 (die)  ``r1_lane_route.rst``
R2    dsk_lane  df51b1a  sign-off   +1.9    0       +1.6     0         0           15,004 (die)  ``r2_r3_lane_signoff.rst``
R3    dsk_lane  6cd0446  sign-off   +12.8   0       +9.7     0         0           15,004 (die)  ``r2_r3_lane_signoff.rst``
T1    dsk_top   8d7de65  grt        -393.9  -584.0  +14.8    114       not run     79,376 (die)  ``t1_t2_top.rst``
T2    dsk_top   d53cf24  sign-off   -81.0   -300.6  -0.6     0         0           79,376 (die)  ``t1_t2_top.rst``
R4    dsk_lane  f9fd2bc  sign-off   +14.2   0       +10.5    0         0           15,004 (die)  ``r4_t3.rst``
T3a   dsk_top   0d60307  grt        -2.9    -3.7    -10.1    0         not run     79,376 (die)  ``r4_t3.rst``
T3    dsk_top   c2edd7f  sign-off   -14.8   -17.3   -3.3     0         0           79,376 (die)  ``r4_t3.rst``
R5    dsk_lane  ce4662d  sign-off   +13.1   0       +6.2     0         0 (router)  15,004 (die)  ``r5_r6_t4.rst``
T4a   dsk_top   8ca51be  grt        +0.1    0       -2.1     0         not run     79,376 (die)  ``r5_r6_t4.rst``
R6    dsk_lane  4f9f931  sign-off   +14.2   0       +8.3     0         0           15,004 (die)  ``r5_r6_t4.rst``
T4    dsk_top   997eb6d  sign-off   -4.4    -5.2    -3.4     0         0           79,376 (die)  ``r5_r6_t4.rst``
T4e   dsk_top   522962a  sign-off   +4.7    0       +0.6     0         0           79,376 (die)  ``r5_r6_t4.rst``
R7    dsk_lane  a99372e  sign-off   +14.2   0       +8.3     0         0           15,004 (die)  ``r7_t5_t6.rst``
T5    dsk_top   a99372e  route      +5.6    0       -1.4     0         0 (router)  79,376 (die)  ``r7_t5_t6.rst``
T5e   dsk_top   a99372e  sign-off   +3.7    0       -0.1     0         0 (router)  79,376 (die)  ``r7_t5_t6.rst``
T6    dsk_top   f6a9de1  route      -3.7    -3.7    -10.9    0         0 (router)  79,376 (die)  ``r7_t5_t6.rst``
T6e   dsk_top   f6a9de1  route      +1.8    0       -9.5     0         0 (router)  79,376 (die)  ``r7_t5_t6.rst``
T6w   dsk_top   1df3f6d  sign-off   +4.5    0       +3.4     0         0           79,376 (die)  ``t6w_signoff.rst``
R8    dsk_lane  f7d15c8  sign-off   +14.2   0       +8.3     0         0           15,004 (die)  ``r8_t7_signoff.rst``
T7e   dsk_top   f7d15c8  sign-off   +4.5    0       +3.4     0         0           79,376 (die)  ``r8_t7_signoff.rst``
R9    dsk_lane  8c4ef94  sign-off   +14.2   0       +8.3     0         0           15,004 (die)  ``r9_t8_release.rst``
T8e   dsk_top   8c4ef94  sign-off   +4.5    0       +3.4     0         0           79,376 (die)  ``r9_t8_release.rst``
R9r   dsk_lane  8c4ef94  route      +14.2   0       +7.2     0         0           15,004 (die)  ``r10_t9_capture.rst``
T8r   dsk_top   8c4ef94  repair     +4.5    0       +5.2     0         0 (router)  79,376 (die)  ``r10_t9_capture.rst``
R10   dsk_lane  316c707  sign-off   +5.3    0       +5.9     0         0           15,004 (die)  ``r10_t9_capture.rst``
T9    dsk_top   6446920  route      +5.3    0       +6.8     0         0 (router)  79,376 (die)  ``r10_t9_capture.rst``
T9p   dsk_top   458c283  cts        n/a     n/a     n/a      not run   not run     79,376 (die)  ``r10_t9_capture.rst``
R11   dsk_lane  458c283  sign-off   +5.3    0       +5.9     0         0           15,004 (die)  ``r11_t10_release.rst``
T10   dsk_top   458c283  route      n/a     n/a     n/a      0         0 (router)  79,376 (die)  ``r11_t10_release.rst``
T10e  dsk_top   458c283  sign-off   +7.1    0       +6.1     0         0           79,376 (die)  ``r11_t10_release.rst``
R12   dsk_lane  f6944a2  sign-off   +5.3    0       +5.9     0         0           15,004 (die)  ``r11_t10_release.rst``
T11   dsk_top   f6944a2  route      n/a     n/a     n/a      0         0 (router)  79,376 (die)  ``r11_t10_release.rst``
T11e  dsk_top   f6944a2  sign-off   +7.1    0       +6.1     0         0           79,376 (die)  ``r11_t10_release.rst``
T11i  dsk_top   459d11d  sign-off   +7.3    0       +6.4     0         0           79,376 (die)  ``r13_t12_release.rst``
R13   dsk_lane  459d11d  sign-off   +5.3    0       +5.9     0         0           15,004 (die)  ``r13_t12_release.rst``
T12   dsk_top   459d11d  route      n/a     n/a     n/a      0         0 (router)  79,376 (die)  ``r13_t12_release.rst``
T12e  dsk_top   459d11d  repair     n/a     n/a     n/a      0         0 (router)  79,376 (die)  ``r13_t12_release.rst``
T12i  dsk_top   459d11d  sign-off   +7.3    0       +6.4     0         0           79,376 (die)  ``r13_t12_release.rst``
R14   dsk_lane  93e41ae  sign-off   +2.3    0       +9.8     0         0           15,014 (die)  ``r14_r15_t14_release.rst``
T13   dsk_top   93e41ae  route      +10.0   0       +7.2     0         0 (router)  79,407 (die)  ``r14_r15_t14_release.rst``
T13e  dsk_top   93e41ae  sign-off   +7.6    0       +8.4     0         0           79,407 (die)  ``r14_r15_t14_release.rst``
R15   dsk_lane  d816955  sign-off   +12.2   0       +1.2     0         0           15,004 (die)  ``r14_r15_t14_release.rst``
T14   dsk_top   56a9078  route      +6.2    0       -1.3     0         0 (router)  79,376 (die)  ``r14_r15_t14_release.rst``
T14e  dsk_top   ebbc93b  sign-off   +0.5    0       +11.2    0         0           79,376 (die)  ``r14_r15_t14_release.rst``
R16   dsk_lane  4adc09e  sign-off   +13.5   0       +5.6     0         0           15,004 (die)  ``r16_t15_release.rst``
T15   dsk_top   4adc09e  route      +17.5   0       +2.4     0         0 (router)  79,376 (die)  ``r16_t15_release.rst``
T15e  dsk_top   12dd371  sign-off   +17.6   0       +8.4     0         0           79,376 (die)  ``r16_t15_release.rst``
T16   dsk_top   af2a9a4  route      +17.5   0       +2.4     0         0 (router)  79,376 (die)  ``r16_t16_release.rst``
T16e  dsk_top   af2a9a4  sign-off   +16.3   0       +10.3    0         0           79,376 (die)  ``r16_t16_release.rst``
====  ========  =======  =========  ======  ======  =======  ========  ==========  ============  =====================

Sign-off verdicts
=================

The table gives the verdict of each sign-off run of the closing runs, as
printed.

=========  ==============================  ===================================================  ==========================================================
Level      Run                             Verdict                                              Open or failed
=========  ==============================  ===================================================  ==========================================================
dsk_lane   R7                              PASS, 29 passed                                      none
dsk_lane   R7, in T6w's invocation         PASS, 28 passed (``lock`` not applicable there)      none
dsk_lane   R7, ``--release``               PASS, 28 passed                                      none
dsk_top    T5e                             FAIL, 26 passed; failed: slack, clocks, electrical   hold -0.075 ps at FF, 85.9 ps clock slew at TT; ir
dsk_top    T6w, in the invocation          FAIL, 27 passed; failed: record; open: ir            cell area 3,841.1 um2 against 3,681 recorded from T4e
dsk_top    T6w, with ``--record``          OPEN, 27 passed; open: ir                            ir: 3.12% on VSS at lane YQ's terminal, a ``tool:`` row
dsk_lane   R8                              PASS, 29 passed                                      none
dsk_top    T7e                             OPEN, 29 passed; open: ir                            ir, as in T6w
dsk_lane   R9                              PASS, 29 passed                                      none
dsk_lane   R9, ``--release``               PASS, 29 passed                                      none
dsk_top    T8e                             OPEN, 29 passed; open: ir                            ir, as in T6w
dsk_top    T8e, ``--release``              FAIL, 29 passed; failed: ir                          ir, the open ``tool:`` row, which ``--release`` fails
dsk_lane   R10                             FAIL, 28 passed; failed: record                      record: wire length 241,970 um against 1.0's 234,210 um, 3.3% over
dsk_lane   R11                             PASS, 29 passed                                      none
dsk_lane   R11, ``--release``              PASS, 29 passed                                      none
dsk_top    T10e                            FAIL, 28 passed; failed: record; open: ir            record: cell area 3,638.3 um2 against 3,841.1, wire length 145,138 um against 148,510 (renewed by ``--only placement,routing --record``); ir: 3.11% on VSS, the ``tool:`` row
dsk_lane   R12                             PASS, 29 passed                                      none
dsk_lane   R12, ``--release``              PASS, 29 passed                                      none
dsk_top    T11e                            OPEN, 29 passed; open: ir                            ir: 3.11% on VSS at lane YQ's terminal, the ``tool:`` row
dsk_top    T11e, ``--release``             FAIL, 29 passed; failed: ir                          ir, the open ``tool:`` row, which ``--release`` fails
dsk_top    T11i (``dsk_top_eco``)          OPEN, 29 passed; open: ir                            ir: 3.11% on VSS at lane YQ's terminal, the ``tool:`` row
dsk_lane   R13 (``dsk_lane_eco``)          PASS, 30 passed                                      none
dsk_lane   R13, ``--release``              PASS, 30 passed                                      none
dsk_top    T12i (``dsk_top_eco``)          OPEN, 30 passed; open: ir                            ir: 3.11% on VSS at lane YQ's terminal, the ``tool:`` row
dsk_top    T12i, ``--release``             not finished at these records                        ir failed, the open ``tool:`` row
dsk_lane   R14                             FAIL, 25 passed; failed: crossings, clocks, goals    clock slew 147.4 ps at TT, port skew 50.6 ps, die 15,014 um2, the run flag's netlist name
dsk_top    T13e (``dsk_top_irq``)          FAIL, 26 passed; failed: levels, goals; open: ir     R14's verdict, die 79,407 um2; ir: 3.15% on VSS, the ``tool:`` row
dsk_lane   R15                             PASS, 28 passed (``--record``)                       none
dsk_lane   R15, ``--release``              PASS, 29 passed                                      none
dsk_top    T14e (``dsk_top_irq``)          FAIL, 27 passed; failed: clocks; open: ir            clock slew 60.409 ps at TT on ``u_tap/snapshot_data[0]``, 6 pins over 60 ps; ir: 3.11% on VSS, the ``tool:`` row
dsk_lane   R16 (variant ``hold``)          PASS, 28 passed (``--record``)                       none
dsk_top    T15e, first run                 FAIL, 28 passed; failed: levels                      the lane's GDS had been streamed again (same database, new dates) after R16's sign-off
dsk_top    T15e (``dsk_top_irq``)          OPEN, 28 passed; open: ir (``--record``)             ir: 3.11% on VSS at lane YQ's terminal, the ``tool:`` row
dsk_lane   R16, in release 1.5's run       PASS, 28 passed                                      none
dsk_lane   R16, ``--release``              PASS, 29 passed                                      none
dsk_top    T16e (``dsk_top_irq``)          OPEN, 28 passed; open: ir (``--record``)             ir: 3.11% on VSS at lane YQ's terminal, the ``tool:`` row
dsk_top    T16e, ``--release``             FAIL, 29 passed; failed: ir                          ir, the open ``tool:`` row, which ``--release`` fails
dsk_lane   R16, rebuilt at c3c9f5c         PASS, 29 passed                                      none
dsk_top    T16e, rebuilt at c3c9f5c        OPEN, 29 passed; open: ir                            ir: 3.11% on VSS at lane YQ's terminal, the ``tool:`` row
dsk_top    T16e, ``--only ir`` again       PARTIAL, 0 passed; open: ir                          ir: 3.1127% on VSS at lane YQ's terminal, the ``tool:`` row
=========  ==============================  ===================================================  ==========================================================
