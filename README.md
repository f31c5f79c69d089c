# Agartala-DSK skew aligner

The DSK skew aligner takes the four converter tributaries (XI, XQ, YI, YQ) of a
100G coherent receiver, each 16 eight-bit samples per cycle on its own lane
clock, and delivers them time-aligned on one 1.125 GHz core clock, 72 GS/s in
all. Each tributary passes an elastic buffer in two two-clock regfiles, an
integer delay and a 4-tap Farrow fractional delay. A skew estimator correlates
the equalizer's tap-magnitude profiles and steers each delay through its own
loop filter, and an AHB-Lite slave carries gains, overrides and status. The
design is ASAP7, built hierarchically: the lane partition `dsk_lane` is placed
four times by the top `dsk_top`.

![Routed top with its four lanes, run T16e of release 1.5](runs/route_dsk_top.png)

## Status

Release 1.3 mends the port-level defects of release 1.2 and lays both
levels out again. Every reset that reaches a lane now reaches both sides
of its crossing, a core reset of one sampled edge restarts the lanes
from the start depth, a lane reset pulse of any width has the full
effect, a restarted lane rejoins only on its restarted write pointer and
sets no slip flag, and the elastic margin is 4 words either way of a
reference taken on the running read count (specification, section 4.2).
The AHB slave holds a settings write or `COMMIT` right behind a
`COMMIT`, so two `COMMIT` writes give two transfers, drives `hreadyout`
high from the first edge of the AHB reset, and changes the reset flag and
the settings toggle on different edges (interface datasheet, sections 5.2,
6.1 and 6.2). The slip interrupt of release 1.2 (`hirq`, `IRQ_ENABLE`)
stays RTL in `eco/rtl.patch` over the shared RTL, but the top is now
synthesized and laid out from the patched copy like any other source, so
no ECO is applied to a released database (specification, section 10).
`flow/scripts/top_irq_eco.tcl`, the targets `top-irq-eco`,
`top-irq-signoff`, `eco-synth` and `eco-lane-signoff`, and the
configurations `dsk_top_eco` and `dsk_lane_eco` are release 1.2's ECO;
they stay in the tree, outside the build and CI, and run at commit
46963ee.

Release 1.4 laid release 1.3's RTL out again with two flow mends: a
hold round on the routed lane (`make lane-hold`) and the top's tree
buffers moved to their registers. It is built from 12dd371 with records
at 7aed963 (`runs/r16_t15_release.rst`).

Release 1.5 keeps release 1.4's RTL and lane and changes the top's
repair round alone: the tap link's registers behind the input ports are
mended to 25 ps of hold (15 ps in 1.4), which closes 1.4's flat hold miss
of -1.8 ps at FF on `tap_data[43]`. Their clock comes through the link's
gate about 27 ps after the mean arrival that the port budgets count from,
and flat timing reads these ports 10 ps or more below the top's sign-off.
It is built by R16, T16 and T16e: `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of af2a9a4 whose build folder held release 1.4's run;
the lane's steps came from their stamps and R16 was signed off again, T16
repeats T15 byte for byte, and T16e is its repair round
(`runs/r16_t16_release.rst`). One `make signoff` from an empty build
folder on a new machine at c3c9f5c rebuilt the same lane database and top
netlist, and both sign-off runs passed `record` (section 4 of that
record). The figures below are that run's, except the flat checks' FF
figures and the lane clock phase table, which are the rebuild's, read
with each corner on parasitics of its own (see the release notes).

The lane `dsk_lane` is **signed off** (SIGNOFF PASS, R16, and PASS under
`--release`). The top `dsk_top_irq` reads SIGNOFF OPEN (T16e): every
check passes but `ir`, the open `tool:` row (3.11% on VSS, because
sign-off's solver joins each lane's pins at one terminal; the project's
own check spreads each lane's current over its supply pins and reads
1.65% and 1.48%). Under `--release` the top fails on that row alone. Every
flat timing class is met (hold at FF +5.5 ps at the tap ports, +11.0 ps
inside the lanes). The block as a whole is therefore **not signed off**,
and the converter hold-cell bar of release 1.1 stays **missed** (a
pending row).

Release 1.3 is built from ebbc93b with records at c05b15f
(`runs/r14_r15_t14_release.rst`), release 1.2 from commit 459d11d with records at 46963ee
(`runs/r13_t12_release.rst`), release 1.1 from f6944a2 with records at
aa64ad6, and release 1.0 from 8c4ef94 with records at 902f7d0. Each stays
buildable from its own commit.

The table gives the targets against the measured figures of R16 and T16e.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 (71.99 GS/s) | sign-off, `test=workload` |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency` |
| Setup at SS | slack at least 0 | lane +13.5 ps, top +16.3 ps (func) | sign-off |
| Hold at SS and FF | slack at least 0 | lane +5.6 ps (FF, at the `adc_valid` port; register to register +10.3 ps), top +10.3 ps (FF) | sign-off |
| Lane clock duty cycle | 45% to 55% timed at both ends | both ends timed in the lane's and the top's constraints; lane sign-off passes | sign-off |
| `hirq` port budget | 2.0 ns | met within the top's sign-off (setup and hold at SS and FF, both modes) | sign-off |
| Clock slew | at most 60 ps at TT | lane 42.8 ps, top 45.5 ps | sign-off |
| Flat timing, both levels | slack at least 0 | every class met in func and shift: setup +13.5 ps (SS, inside lane XQ), hold +5.5 ps (FF, `tap_data[61]` into the tap link), inside the lanes +11.0 ps (FF) | `make check-flat-timing` |
| Flat hold into typical-only RAMs | at least 10 ps at FF (specification, section 6.3) | +25.7 ps | `make check-flat-timing` |
| Clock insertion and skew, flat | at most 595 ps and 100 ps (skew alone for `hclk`) | core_clk 533.9 and 81.4 ps, lane clocks 126.8 and 50.2 ps, `hclk` 285.6 and 15.7 ps over its 445 sinks (SS) | `make check-flat-clocks` |
| Converter hold-delay cells | at most 690, a tenth of 1.0's 6,904 | 1,810, **missed** | `make check-converter` |
| Converter ports, flat | slack at least 0, hold from the port's edge | setup +149.9 ps (SS), hold +27.8 ps (FF) and +76.5 ps (SS) | `make check-converter` |
| Gray pointer buses | delay at most 800 ps, spread at most 250 ps | 277.8 ps, 143.1 ps | `make check-gray-bus` |
| Partition utilization | 54.0% at the floorplan (outline derivation) | 55.9% routed, within the check's own 3-point tolerance | `make check-channels` |
| Channels between partitions | at most 12 um | 8.08 to 8.15 um | `make check-channels` |
| SLVT share | at most 28% of cells | 1.4% (top 0.4%, lane 1.5%) | `make check-slvt` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.35% VDD, 0.43% VSS; top 1.65% VDD, 1.48% VSS (own check); sign-off 3.11% VSS (`tool:` row) | sign-off, `make eco-check-top-ir` |
| Power at TT | below 1.0's 255.8 mW | lane 57.8 mW, block 254.1 mW on `test=workload` | sign-off |
| Cells and area | below 1.0's | top cell area 3,645.0 um2, lane 7,693.2 um2, dies 15,004 and 79,376 um2 | sign-off |
| Scan shift | every chain flushes | lane 4 chains, 5,952 flops; top 20 chains, 27,682 flops, chain 18 439 | `make eco-scan-sims` |
| Bench coverage | 90% lines and branches | lane 99.0% and 98.2%, top 99.8% and 99.5% | sign-off |
| Mutants | 85% of all, 70% in control | lane 96.7% and 85.0%, top 93.3% and 90.0% | sign-off |

## Release notes

| Item | State |
|---|---|
| Version | 1.5 |
| Built commit | af2a9a4, by R16, T16 and T16e (`make signoff SIGNOFF_FLAGS=--record` on a clean clone whose build folder held release 1.4's run); records in the commit that adds these notes |
| `dsk_lane` | SIGNOFF PASS, 28 passed (R16); `--release`: SIGNOFF PASS, 29 passed |
| `dsk_top` | `dsk_top_irq`: SIGNOFF OPEN (not signed off), 28 passed; open: ir, the `tool:` row (T16e); `--release`: SIGNOFF FAIL, failed: ir alone |
| Hand-off | `make handoff`: PASS, 20 files, runs R16 and T16e (checksums in `runs/r16_t16_release.rst`) |
| Previous | 1.4, built from 12dd371, records at 7aed963 |

Changes against 1.4:

- Flow: the top's repair round mends hold at the tap link's registers to
  25 ps (`flow/scripts/top_eco.tcl`).
- Documents: the interface datasheet gives a tracking pass's time by the
  sign of each D_t and whether |D_t| reaches E (section 4.3, and the
  specification's section 5.1), and when a lane's own realignment
  reaches the estimator (section 8).
- Tests: the bad inputs of `check-capture-gate` and `check-farrow-gate`
  in `make check-cases` are one-line patches applied to the current RTL;
  the capture gate's, a copy of release 1.2's file, no longer built. The
  four-state reset case's stand-in top has the `hirq` output, so that
  the case builds inside the patched copy (`make eco-check-cases`).

Changes since 1.5 was built, on its rebuilt layout:

- Checks: the flat checks read a parasitic set for each corner
  (`scripts/flat_load.tcl`). Before, a SPEF that served both corners was
  read into one set that both shared, and the fast corner was timed on
  the slow corner's pin loads. Every check still passes. Hold at FF
  moves from +7.5 to +5.5 ps at the tap ports and from +7.6 to +11.0 ps
  inside the lanes (`runs/r16_t16_release.rst`, section 5). The records
  of earlier releases keep the shared set.
- Reports: `make report-lane-phase` times the lane clock's duty-cycle
  checks, lane alone and flat, for the integration datasheet's section
  3.1, which now gives R16 and T16e. Section 3.2 gives T16e's FF clock
  figures and regfile write-clock insertion on the new loader.
- Documents: the interface datasheet gives the tracking pass time where
  E is 0 (1,059 cycles, section 4.3, and the specification's section
  5.1). Its section 8 now says that the first snapshot after a core
  reset may count where the transfer after the reset loads every lane,
  and bounds a lane's start realignment at a `CONTROL.enable` start by
  the transfer and the lanes' first valid words.
- Reports: the register rows of `make report-lane-phase` apply the
  larger of each register's conditional pulse-width requirements, where
  the timer takes the smaller, up to 8.4 ps below. The high-phase row
  reads 348.9 ps at 45% for the lane alone (was 355.7) and reaches zero
  slack at 5.8% (was 5.0%); the integration datasheet's section 3.1 has
  the new table.
- Records: `make eco-check-cases` was run in full on the rebuilt R16 and
  T16e with the new loader, and each of its 16 bad inputs fails on its
  limit. The `ir` row was tried again alone and reads 3.1127% on VSS
  (`runs/r16_t16_release.rst`, section 6).

Open items of release 1.5:

- `dsk_top_irq:ir` stays a `tool:` row: 3.11% on VSS in sign-off, tried
  again in T16e and alone after it; `make eco-check-top-ir` stands in
  (1.65% VDD, 1.48% VSS).
- The converter hold-cell bar: 1,810 against 690 (pending row).
- CI does not run the bad inputs of `make check-cases`; they are run by
  hand after `make signoff`, since most of them read its layouts.
- The lane clock phase table's capture gate rows are computed outside the
  timer and take the timer's reconvergence credit.
- The open items of earlier releases below that these changes do not
  close: the thin margins, the port buffers, the mutant survivors, the
  bench's limits and the typical-only memory views.

Release 1.4 (built from 12dd371, records at 7aed963): `dsk_lane` SIGNOFF
PASS, 28 passed (R16); `dsk_top_irq` SIGNOFF OPEN, 28 passed, open: ir
(T15e); neither `--release` nor the hand-off was run. Its open items were
the flat hold miss of -1.8 ps at FF on `tap_data[43]`, closed in 1.5, and
those of 1.5 above.

Changes of 1.4 against 1.3:

- Flow: the hold round on the routed lane (`make lane-hold`, variant
  `hold`, read by the views, both sign-off runs, the checks, the scan
  simulations and the hand-off), the top's tree buffers moved to the
  centre of their registers, ECO rounds run again on DRT-1231
  (`eco_round.sh`), and `make eco-check-cases`.

Changes of 1.3 against 1.2:

- RTL of the lane's crossing: both sides take every reset, the read side
  is held six cycles after any reset, rejoins on the restarted write
  side's run flag, and takes the margin's reference on the running read
  count (specification, section 4.2).
- RTL of the AHB slave: settings writes and `COMMIT` right behind a
  `COMMIT` are held, `hreadyout` is high from the first edge of the AHB
  reset, and the reset flag and the settings toggle change on different
  edges.
- The top is synthesized and laid out from the patched copy; `hirq` is
  placed by `top_pins.tcl`. Sign-off configuration `dsk_top_irq`.
- Flow: the lane's outline is held at its frozen width, the lane's clock
  repair hangs outlying registers, and the top's repair round mends hold
  at the tap link's registers to 15 ps and at every endpoint to 5 ps.
- Tests: the crossing and AHB testbenches (ten runs, each failing on
  release 1.2's RTL), `make check-settings-cdc`, and `hclk` in
  `make check-flat-clocks`; the slip interrupt run streams STATUS across
  a flag edge.
- Documents: the interface and integration datasheets give the outcomes
  and figures of the mended RTL, with the cases where requests meet.

Open items of release 1.3:

- `dsk_top` clock slew: 60.409 ps at TT on six clock pins of the tap
  link's snapshot register (`u_tap/snapshot_data`), on a leaf of the
  `u_tap` gate's tree, against 60 ps. The top is not signed off. A mend on
  the routed top (a faster leaf buffer, or the leaf split) needs a new
  repair round and sign-off, which this release did not run.
- Flat hold at FF: -0.2 ps inside lane YI, `u_horner_0/.../sub_line[640]`
  into `u_window/read_mu[4]` SI, where the lane alone keeps +1.2 ps. The
  flat view reads hold inside a lane a little lower than the lane's own
  sign-off, and R15's lane left only 1.2 ps; a larger hold margin in the
  lane's repair is the mend for the next layout.
- The top's setup at SS is +0.5 ps in sign-off (`tap_data` into the tap
  link's registers), against +6.2 ps in the flow's report.
- `dsk_top_irq:ir` stays a `tool:` row (3.11% on VSS in sign-off).
- The top's `--release` run was not made for 1.3; it would fail on `clocks` and on the open `ir` row.
- Rows of the interface datasheet's section 8 marked none are shown by no
  testbench run; their outcomes come from the RTL and from throwaway
  simulations.
- All open items of 1.2 and 1.1 below that these changes do not close:
  the converter hold-cell bar, the thin margins, the port buffers, the
  mutant survivors, the bench's limits and the typical-only memory views.

| Item | State |
|---|---|
| Version | 1.2 |
| Built commit | 459d11d, by the release run R13, T12, T12e and T12i (`make signoff` started at a44b15b; 3f3065b and 459d11d were pulled before the steps that read their files); records in the commit that adds these notes |
| `dsk_lane` | `dsk_lane_eco`: SIGNOFF PASS, 30 passed (R13), frozen to 1.1's layout; `--release`: SIGNOFF PASS |
| `dsk_top` | `dsk_top_eco`: SIGNOFF OPEN (not signed off), 30 passed; open: ir (T12i); `--release`: not finished when these records were written; it had failed `ir` (the open `tool:` row, which `--release` fails) and passed every other check it had reached |
| Hand-off | `make handoff`: 20 views of R13 and T12i, the patched constraints of both levels |
| Previous | 1.1, built from f6944a2, records at aa64ad6 |

Changes against 1.1: the output `hirq` and the register `IRQ_ENABLE`
(0x01C), `ID` 0x44534B02, as a layout ECO of 50 cells on 1.1's routed top;
the lane clock's duty cycle of 45% to 55% timed at both ends in the lane's
and the top's constraints and in flat timing; `check-flat-clocks` leaves
source latency out of insertion; the design review's section 6.

Open items of release 1.2: all those of 1.1 below (the `tool:` row of
`ir`, now also `dsk_top_eco:ir`, the converter hold-cell bar, the thin
margins, the port buffers, the mutant survivors, the bench's limits and
the typical-only memory views), and these:

- The ECO's `hclk` register tree: the new gate hangs one level above a
  register leaf and the interrupt register on that leaf, so every sink
  below them moved by a few picoseconds; sign-off times them all again.
- The latency bounds of `hirq` (10 cycles after a slip, 12 after a
  `COMMIT`) are derived from the synchronizer depths and checked only
  where the bench can see both ends (`COMMIT` to `hirq`, at most 8 seen).
- `COMMIT` bit 0 clears before `hirq` falls; firmware waits for `STATUS`.
- `make eco-checks` in the release run: `check-ram-enable` cannot run
  on the patched bench (its Verilator build lacks the include folder of
  the new `irq` run), so the Farrow and capture gate checks and
  `check-converter` did not run after it on 1.2. All checks before it
  passed, flat clocks after the source-latency fix of 7da7222.
- The integration notes' figure tables are brought up to R12, T11e and
  T11i only where 1.2 changes them (ports, duty cycle, AHB reset); others
  still give earlier runs' figures.
- The wrapper `dsk_clock_gate` names an `ICGx1`; the ECO placed an `ICGx2`
  for `IRQ_ENABLE` for clock slew.

| Item | State |
|---|---|
| Version | 1.1 |
| Built commit | f6944a2, by the release run R12 and T11e; records in the commit that adds these notes, whose design, RTL, bench, constraint, flow and script files equal f6944a2's |
| `dsk_lane` | SIGNOFF PASS, 29 passed (R12); `signoff run --release`: SIGNOFF PASS, 29 passed |
| `dsk_top` | SIGNOFF OPEN (not signed off), 29 passed; open: ir (T11e); `signoff run --release`: SIGNOFF FAIL (not signed off), 29 passed; failed: ir, since `--release` fails an open item |
| Hand-off | `make handoff`: 20 views in `build/handoff` (LEF, netlists, Liberty and clock arrivals of three corners, SDC of both modes, SPEF of three corners, the top's GDS) with `manifest.csv`, `SHA256SUMS`, `figures.csv` and `notes.txt`; collected again to name R12 and T11e; the checksums are in `runs/r11_t10_release.rst` |
| Previous | 1.0, built from 8c4ef94, records at 902f7d0 |

Changes against 1.0:

- The capture side of each lane clock: eight cloned `ICGx4` capture
  gates on the lane's clock port net, `capture_valid` on a matched chain,
  the regfile write clocks on one buffer from the port net, and the write
  side held in a 30 um strip at the west edge during global placement
  (`lane_cts.tcl`, `lane_cts_repair.tcl`, `lane_write_region.tcl`).
- RTL: the regfile in `dsk_eb_ram` is written on the falling edge, half a
  period after the capture (specification, sections 3.1 and 7). Design,
  bench, equivalence, coverage and mutants ran again with 1.0's survivors.
- The top's hold mend uses `HB4xp67` on pins with over 200 ps of setup,
  and mends the estimator's RAM pins to 10 ps above the flow's margin.
- New checks: `make check-converter` (hold-delay cells on the converter
  paths, port slack, lane clock arrivals) and a 10 ps RAM hold margin in
  `make check-flat-timing`.
- Figures: 1,823 converter hold cells (1.0: 6,904), 5,041 fewer cells,
  361.4 um2 less cell area and 1.9 mW less power in the block; converter
  setup +150.7 ps (1.0: +32.5 ps); flat hold into the RAMs +20.1 ps (1.0:
  +1.6 ps).

Open items of release 1.1 (those of 1.0 that remain are included), which stay open in 1.2:

- The converter hold-cell bar: 1,823 against 690 (pending row
  `converter_hold_cells`). The capture gate's delay, 33.4 ps at FF, with
  the flop's hold time and the uncertainty, leaves about 32 ps of hold
  delay on each bit beyond the two port buffers, about one `HB4xp67`; the
  levels' hold margins make it two cells a bit, about 1,032 in all
  (specification, section 3.1). Run T9p, with plain port buffers at the
  top, kept two cells a bit and added 1,844 hold buffers on the outputs.
  Only a capture branch without a gate, an RTL change, would meet the bar.
- `dsk_top:ir`: sign-off reads 3.11% on VSS (2.00% on VDD) against 2.5%,
  because its solver feeds each lane through one terminal on the lane's
  centre column; `make check-top-ir`, with each lane's current spread over
  its 12 supply straps, reads 1.50% VDD and 1.55% VSS. A `tool:` row; the
  chip must feed the top as the integration notes (section 6.2) state.
- Thin margins: the lane's clock slew at TT is 58.3 ps against 60 ps (the
  capture gates and the port net); flat hold in shift mode at FF is
  +2.4 ps (`scan_in[18]` into the AHB slave's `ahb_reset`); the top's
  hold at FF is +6.1 ps in sign-off and the lane's +5.9 ps. `core_clk`'s
  flat insertion grew from 478.0 ps to 541.9 ps, 53 ps inside its limit.
- The top's port buffers are `HB3xp67` delay cells, since `buffer_ports`
  takes the smallest allowed buffer and the top frees the HB cells (as in
  1.0). They serve hold on the outputs; the converter check counts them
  as hold delay.
- Mutant survivors (specification, section 9.3), as in 1.0. Lane: 98
  (XI's `delay` from `delay_step`; XI never slews), 107 (the capture gate
  enable with `!write_rst_n` inverted, which changes power before the
  start and the reset rule of the clock gates, and no port; caught by
  `make check-capture-gate`) and 108 (Farrow clock enable stuck on; caught by `make
  check-farrow-gate`). Top: 11 (the divider's `negative` register
  inverted; equivalent by reasoning, and 20,000 random divisions matched,
  but sign-off's proof did not finish), 24 (YI's Farrow clock enable
  stuck on through `active`; caught by `make check-farrow-gate`), 98 (XI's
  `fine == FINE_MIN` stuck at 0 in `leaves_range`; XI never slews) and 110
  (the snapshot RAM's chip enable stuck on through `snapshot_read`; caught
  by `make check-ram-enable`).
- Limits of the bench and the checks (specification, section 9.4): the
  bench accepts a slew or a realignment where the interface datasheet
  (section 3.3) now states that `delay_load` realigns a lane (a change of
  T_0, an override release, an acquisition step), so a design that slewed
  there would pass; `make check-farrow-gate` watches the enable that drives
  a lane's six Farrow clock gates, not each gate's pin, and no bench run
  disables XQ or YQ through `CONTROL`.
- The memories have typical views only; their SS and FF timing and their
  power are estimates (hand-off notes). The RAM hold margin of 10 ps at FF
  covers that estimate on the estimator's RAMs; the lanes' regfiles keep
  the doubled derate of 1.0.
- The integration notes' tables give each figure's run; those not named
  after R11 or T10e still give earlier runs' figures.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a SIGNOFF PASS at every level counts as signed off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog and Python 3 with NumPy.

## Use

The test command is `make ci`. It runs the function checks of both levels
(design, bench, coverage, mutants), applies the patches of release 1.2 to a
copy and runs lock, design and bench of its sign-off configuration, the
model's self-test, the lane through global placement with its floorplan
checks, and early sign-off of both levels. `.ci/run` installs what is
missing and calls it.

| Command | What it does |
|---|---|
| `make lane-place`, `make top-place` | Synthesis, floorplan, power grid and placement |
| `make lane-final`, `make top-final` | Clock tree, routing, fill, final report and GDS, run only when the contents of their inputs change |
| `make signoff` | Both levels from their sources (the top from the patched copy) with the sign-off runs of `dsk_lane` and `dsk_top_irq`, the project's own checks and the shift simulations in the patched copy, independent steps side by side on 12 flow threads; each step's verdict and wall time in `build/steps/summary.txt` |
| `make eco-source` | The copy of the tree with the patches of `eco/` applied (`build/eco/src`), from which the top is built and checked |
| `make eco-synth`, `make top-irq-eco`, `make eco-lane-signoff`, `make top-irq-signoff` | Release 1.2's slip interrupt ECO on release 1.1's routed top and its sign-off; they run at commit 46963ee and are outside the build |
| `make eco-checks`, `make eco-scan-sims`, `make eco-check-top-ir` | The project's checks and shift simulations run inside the patched copy, on the repaired top |
| `make lane-hold` | A hold round on the routed lane: register-to-register endpoints under 12 ps at FF, judged with the fast corner alone, get RVT BUFx2 delay cells, which alone are legalized and whose nets alone are routed again; the variant `hold` that the views, sign-off, the top, the checks and the hand-off read |
| `make lane-views` | The lane's LEF and Liberty views for the top, from the variant `hold` |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, layers, scan |
| `make checks` | Gray buses, latency, SLVT share, channels, four-state reset, snapshot RAM enable, Farrow and capture clock gates, flat timing, flat clocks, converter capture and the top's IR drop |
| `make check-cases`, `make eco-check-cases`, `make stamp-case`, `make handoff-case` | Each own check (in the tree, or in the patched copy on the repaired top), the flow stamps and the hand-off on a bad input, which must fail |
| `make handoff` | The hand-off views of both levels with their manifest (after `make signoff`) |
| `make lane-eco` | Slew repair on the routed lane by splitting nets (tried on R4, not converged; R6 needs none) |
| `make top-eco` | A repair round on the routed top: repair, legalization of changed cells alone, routing of their nets; part of `make signoff`, and read by its sign-off, checks and hand-off |
| `make check-top-ir` | The top's static drop with each lane's current spread over its supply pins (after both sign-off runs) |
| `make top-ir-map` | The top's static drop from its last sign-off run as a picture |
| `make lane-image`, `make top-image` | Pictures of the routed levels for `runs/` |
| `make scan-sim-lane`, `make scan-sim-top` | Shift simulation through every scan chain |
| `python3 -m model.dsk_model --report` | Coefficient error and closed-loop estimator figures |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface datasheet, design review record |
| `rtl/` | SystemVerilog RTL, one module per file; memory models in `rtl/model/` |
| `tb/` | Self-checking testbench; unit, check and scan benches |
| `model/` | Reference model and Farrow coefficient design |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's own flow stages |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `scripts/` | The project's own checks |
| `tests/cases/` | Vectors and bad inputs of the checks |
| `runs/` | Run table, run records and layout pictures |
