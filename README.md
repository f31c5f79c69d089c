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

Release 1.1 is built from commit f6944a2 by the release run R12 (the
lane) and T11e (the top after its repair round): one `make signoff` and
one `make handoff` from an empty build folder on a clean checkout beside
the locked limits, in 1 h 56 min on 12 flow threads. Its records are at
commit aa64ad6, which changes only `runs/`, this README and
`signoff/pending` against f6944a2. An earlier invocation of
the same flow inputs from commit 458c283 (R11, T10 and T10e) gave the
same figures to the last digit and was cut off before the top's
`--release` run. The figures below are the release run's
(`runs/r11_t10_release.rst`).

After aa64ad6, main changes project checks and their bad inputs only;
no flow or sign-off input reads them. `make check-capture-gate` is new:
it binds a checker into each lane's write side and kills the lane's
mutant 107 (specification, section 9.3). `make check-flat-clocks` now
counts the lanes' regfile write clocks from the clock's falling edge
(246 sinks a lane clock, same figures on R12 and T11e). `make
check-cases` had not been run on 1.1's build; on R12 and T11e the Gray
bus bad input passed, since 1.1's write side already lies at the west
edge where that input moved a register, so it now moves the register
beside its synchronizer. Each of its 14 bad inputs then fails as it must
(`runs/r11_t10_release.rst`, section 9).

Release 1.1 changes the capture side of each lane clock (specification,
section 3.1). The capture gate is cloned into eight gates on the lane's
clock pin, the write side is placed beside that pin, and the regfile is
written on the falling edge. This removes most of the hold delay that 1.0
put on the converter words: 1,823 hold-delay cells against 6,904, and
5,041 fewer cells in the block. The top's flow also keeps 10 ps of hold
margin at FF into the estimator's typical-only RAMs (section 6.3).

The lane `dsk_lane` is **signed off** (SIGNOFF PASS, R12, and with
`--release`). The top `dsk_top` passes every sign-off check but `ir`, its
static drop, which sign-off reads as 3.11% on VSS against 2.5% because
its solver joins each lane's pins at one terminal on the lane's centre
column (sign-off 1.6d, tried again on T11e with the same result). That
item is a `tool:` row in `signoff/pending`, and `make check-top-ir`,
which spreads each lane's current over its supply pins, stands in for it
at 1.55%. The top's verdict is SIGNOFF OPEN (T11e), and SIGNOFF FAIL on
`ir` alone with `--release`, so the block as a whole is **not signed
off**. The converter hold-cell bar of release 1.1, a tenth
of 1.0's count, is **missed** (1,823 against 690, a pending row): with a
gated capture branch the least is about 1,032 (specification, section
3.1). The RTL is frozen at commit 8d7de65 with one change since, the
regfile's falling-edge write (specification, section 7).

Release 1.0 is built from commit 8c4ef94 by R9 and T8e, and its records
are at commit 902f7d0 (`runs/r9_t8_release.rst`). It stays buildable from
that commit. No document relies on a tag.

The table gives the targets against the measured figures, all from the
release run R12 and T11e of commit f6944a2.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 (71.99 GS/s) | sign-off, `test=workload` |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency` |
| Setup at SS | slack at least 0 | lane +5.3 ps, top +7.1 ps (func); shift +47.1 and +398.7 ps | sign-off |
| Hold at SS and FF | slack at least 0 | lane +15.4 and +5.9 ps, top +28.2 and +6.1 ps | sign-off |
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
| Power at TT | below 1.0's 255.8 mW | lane 57.8 mW, block 253.9 mW on `test=workload` | sign-off |
| Cells and area | below 1.0's | block 243,012 cells (-5,041), 34,367.1 um2 (-361.4 um2) | sign-off |
| Scan shift | every chain flushes | lane 4 chains, 5,944 flops; top 20 chains, 27,645 flops | `make scan-sim-lane`, `make scan-sim-top` |
| Bench coverage | 90% lines and branches | lane 98.9% and 98.0%, top 99.8% and 99.5% | sign-off |
| Mutants | 85% of all, 70% in control | lane 100% and 85.0%, top 93.3% and 90.0% | sign-off |

## Release notes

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

Open items of release 1.1 (those of 1.0 that remain are included):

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
