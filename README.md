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

![Routed top with its four lanes, run T10e, which the release run T11e repeats](runs/route_dsk_top.png)

## Status

Release 1.2 adds a slip interrupt, the output `hirq` and the register
`IRQ_ENABLE` at 0x01C, and reads `ID` as 0x44534B02 (interface datasheet,
section 6.4). It is a layout ECO on release 1.1's routed top: 1.1's RTL,
bench, constraints and flow scripts are unchanged, every change of 1.2 is
a patch in `eco/` that `make eco-source` applies to a copy, and
`flow/scripts/top_irq_eco.tcl` adds 50 cells to the routed top without
moving any (specification, section 10). The lanes do not change. Release
1.2 also states the duty cycle that the converter clocks must hold, 45% to
55%, and times both ends in the lane's and the top's constraints.

Release 1.2 is built by the release run R13 (the lane), T12 and T12e
(release 1.1's top and its repair round) and T12i (the ECO'd top): one
`make signoff` and one `make handoff` from an empty build folder on a
clean checkout beside the locked limits, in 2 h 36 min on 12 flow threads
(the ECO stage with its final report and GDS 19 min, the ECO'd top's
sign-off 27 min). The run started at
commit a44b15b, and the clone took commits 3f3065b (the ECO script) and
459d11d (the top's record rows) before the steps that read them, so every
step ran on the files of 459d11d. Its records are in
`runs/r13_t12_release.rst`, and the figures below are the release run's.

The lane `dsk_lane` is **signed off** under the duty-cycle constraint
(`dsk_lane_eco`: SIGNOFF PASS, R13, with its layout frozen to 1.1's, and
SIGNOFF PASS with `--release`). The ECO'd top passes every sign-off check
but `ir` (`dsk_top_eco`: SIGNOFF OPEN, T12i; its `--release` run was
not finished at these records), including the frozen comparison with 1.1's top, equivalence
with the resynthesized patched RTL and the ECO's goals (`cells_moved` 0,
`cells_added` 50 against at most 80). `ir` stays a `tool:` row: sign-off
reads 3.11% on VSS against 2.5% because its solver joins each lane's pins
at one terminal on the lane's centre column, and `make eco-check-top-ir`,
which spreads each lane's current over its supply pins, stands in at
1.50% on VDD and 1.56% on VSS. The block as a whole is therefore **not signed off**. The
converter hold-cell bar of release 1.1 stays **missed** (1,823 against
690, a pending row).

Release 1.1 is built from commit f6944a2 by R12 and T11e, with records at
aa64ad6 (`runs/r11_t10_release.rst`); `make` still builds its databases,
and `signoff/dsk_top.toml` and `signoff/dsk_lane.toml` still sign it off.
Release 1.0 is built from commit 8c4ef94 by R9 and T8e, and its records
are at commit 902f7d0 (`runs/r9_t8_release.rst`). It stays buildable from
that commit. No document relies on a tag.

The table gives the targets against the measured figures. The lane's and
the top's sign-off figures are those of the release run of 1.2 (R13 and
T12i); the lane's layout equals R12's, and figures marked 1.1 are R12 and
T11e's, which the ECO does not touch.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 (71.99 GS/s) | sign-off, `test=workload` |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency` |
| Setup at SS | slack at least 0 | lane +5.3 ps, top +7.3 ps (func); shift +47.1 and +398.8 ps | sign-off |
| Hold at SS and FF | slack at least 0 | lane +15.4 and +5.9 ps, top +25.2 and +6.4 ps | sign-off |
| Lane clock duty cycle | 45% to 55% timed at both ends | lane setup into the regfiles +46.6 ps at SS at 45% (R12's lane alone), lane sign-off passes | sign-off (`dsk_lane_eco`) |
| ECO | no start cell moved; at most 80 cells added | 0 moved, 50 added, 0 removed or resized, 366 nets rerouted | sign-off `frozen`, goals |
| `hirq` port budget | 2.0 ns | met within the top's sign-off (setup and hold at SS and FF, both modes) | sign-off |
| Clock slew | at most 60 ps at TT | lane 58.3 ps, top 36.5 ps | sign-off |
| Flat timing, both levels | slack at least 0 | setup +5.3 ps, hold +5.0 ps (FF) and +22.6 ps (SS); shift setup +371.9 ps, hold +2.4 ps (FF) | `make check-flat-timing` |
| Flat hold into typical-only RAMs | at least 10 ps at FF (specification, section 6.3) | +20.1 ps | `make check-flat-timing` |
| Clock insertion and skew, flat | at most 595 ps and 100 ps | core_clk 541.9 and 87.1 ps, lane clocks 128.9 and 52.3 ps (SS) | `make check-flat-clocks` |
| Converter hold-delay cells | at most 690, a tenth of 1.0's 6,904 | 1,823 (26.4%), **missed** | `make check-converter` |
| Converter ports, flat | slack at least 0, hold from the port's edge | setup +150.7 ps (SS), hold +28.4 ps (FF) and +75.1 ps (SS) | `make check-converter` |
| Gray pointer buses | delay at most 800 ps, spread at most 250 ps | 264.2 ps, 62.6 ps | `make check-gray-bus` |
| Partition utilization | 54.0% at the floorplan (outline derivation) | 55.8% routed, within the check's own 3-point tolerance | `make check-channels` |
| Channels between partitions | at most 12 um | 8.08 to 8.15 um | `make check-channels` |
| SLVT share | at most 28% of cells | 1.8% (top 0.4%, lane 2.0%) | `make check-slvt` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.38%; top 1.50% VDD, 1.55% VSS (own check); sign-off 3.11% VSS (`tool:` row) | sign-off, `make check-top-ir` |
| Power at TT | below 1.0's 255.8 mW | lane 57.8 mW, block 253.9 mW on `test=workload` (top +0.004 mW against 1.1) | sign-off |
| Cells and area | below 1.0's | block 243,062 cells (1.1: 243,012), top cell area +6.3 um2 against 1.1 | sign-off |
| Scan shift | every chain flushes | lane 4 chains, 5,944 flops; top 20 chains, 27,650 flops, chain 18 439 | `make eco-scan-sims` |
| Bench coverage | 90% lines and branches | lane 98.9% and 98.0%, top 99.8% and 99.5% | sign-off |
| Mutants | 85% of all, 70% in control | lane 100% and 85.0%, top 93.3% and 90.0% | sign-off |

## Release notes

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
| `make signoff` | Release 1.1's databases of both levels, then the ECO of release 1.2 with the sign-off runs of `dsk_lane_eco` and `dsk_top_eco`, the project's own checks and the shift simulations in the patched copy, independent steps side by side on 12 flow threads; each step's verdict and wall time in `build/steps/summary.txt` |
| `make eco-source`, `make eco-synth` | The copy of the tree with the patches of `eco/` applied (`build/eco/src`), and the top's synthesis of the patched RTL (variant `irq`) |
| `make top-irq-eco` | The slip interrupt ECO on the routed top of 1.1 (`top_irq_eco.tcl`), with the flow's final report and GDS (variant `irq`) |
| `make eco-lane-signoff`, `make top-irq-signoff` | Sign-off of release 1.2's lane (duty-cycle constraint, frozen layout) and ECO'd top |
| `make eco-checks`, `make eco-scan-sims`, `make eco-check-top-ir` | The project's checks and shift simulations run inside the patched copy, on the ECO'd top |
| `make lane-views` | The lane's LEF and Liberty views for the top |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, layers, scan |
| `make checks` | Gray buses, latency, SLVT share, channels, four-state reset, snapshot RAM enable, Farrow and capture clock gates, flat timing, flat clocks, converter capture and the top's IR drop |
| `make check-cases`, `make stamp-case`, `make handoff-case` | Each own check, the flow stamps and the hand-off on a bad input, which must fail |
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
