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

![Routed top with its four lanes, run T8e](runs/route_dsk_top.png)

## Status

Release 1.0 is built from commit 8c4ef94 by the release run R9 (the lane)
and T8e (the top after its repair round); that commit changes only the
specification and the interface datasheet against 33bf36a. The run is one
`make signoff` and one `make handoff` from an empty build folder on a clean
checkout beside the locked limits, in 1 h 53 min on 12 flow threads. The
figures below are that run's.

The lane `dsk_lane` is **signed off** (SIGNOFF PASS, R9). The top `dsk_top`
passes every sign-off check but `ir`, its static drop, which sign-off reads
as 3.12% on VSS against 2.5% because its solver joins each lane's pins at
one terminal on the lane's centre column (sign-off 1.6d, run again on T8e
with the same figure). That item is a `tool:` row in
`signoff/pending`, and `make check-top-ir`, which spreads each lane's
current over its supply pins, stands in for it at 1.54%. The top's verdict
is SIGNOFF OPEN (T8e), so the block as a whole is **not signed off**. The
run table, every sign-off verdict and the run records are in `runs/`
(`runs.rst`, `r9_t8_release.rst`). The RTL is frozen at commit 8d7de65
(specification, section 7).

Release 1.1 is in work on main and **not released**: the figures of the
table below stay release 1.0's. It changes the capture side of each lane
clock (specification, section 3.1). The capture gate is cloned into eight
gates on the lane's clock pin, the write side is placed beside that pin,
and the regfile is written on the falling edge. This removes most of the
hold delay that 1.0 put on the converter words. The top's flow also keeps
10 ps of hold margin at FF into the estimator's typical-only RAMs
(section 6.3). The rebuilt 1.0 carries 6,844 hold-delay cells on its
converter paths (runs R9r and T8r). The first build of the change is R10
(lane) and T9 (top), from main's working tree at 8 flow threads, not from
a clean checkout. It carries 1,307 hold-delay cells on the converter
paths, 19.1% of 1.0's count against a bar of 10% (`make check-converter`,
a pending row), with converter setup at +150.7 ps and hold at FF at
+28.4 ps. The lane R10 passes every sign-off check but `record`, whose
wire length moved 3.3% and has been recorded again. T9's repair round and
the top's sign-off have not been run. Its figures and what is still open
are in `runs/r10_t9_capture.rst`. The release run of 1.1 (`make signoff` and
`make handoff` from an empty build folder) has not been made.

The table gives the targets against the measured figures, all from the
release run R9 and T8e of commit 8c4ef94.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 (71.99 GS/s) | sign-off, `test=workload` |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency` |
| Setup at SS | slack at least 0 | lane +14.2 ps, top +4.5 ps (func); shift +122.0 and +402.9 ps | sign-off |
| Hold at SS and FF | slack at least 0 | lane +32.4 and +8.3 ps, top +28.3 and +3.4 ps | sign-off |
| Clock slew, top | at most 60 ps at TT | 54.4 ps | sign-off |
| Flat timing, both levels | slack at least 0 | setup +14.3 ps, hold +1.6 ps (FF) and +26.6 ps (SS); shift met | `make check-flat-timing` |
| Clock insertion and skew, flat | at most 595 ps and 100 ps | core_clk 478.0 and 68.4 ps, lane clocks 214.1 and 30.3 ps (SS) | `make check-flat-clocks` |
| Gray pointer buses | delay at most 800 ps, spread at most 250 ps | 104.5 ps, 24.3 ps | `make check-gray-bus` |
| Partition utilization | 54.0% at the floorplan (outline derivation) | 56.1% routed, within the check's own 3-point tolerance | `make check-channels` |
| Channels between partitions | at most 12 um | 8.08 to 8.15 um | `make check-channels` |
| SLVT share | at most 28% of cells | 1.9% (top 0.5%, lane 2.1%) | `make check-slvt` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.38%; top 1.27% VDD, 1.54% VSS (own check); sign-off 3.12% VSS (`tool:` row) | sign-off, `make check-top-ir` |
| Power at TT | | lane 58.0 mW, block 255.8 mW on `test=workload` | sign-off |
| Scan shift | every chain flushes | lane 4 chains, 5,944 flops; top 20 chains, 27,645 flops | `make scan-sim-lane`, `make scan-sim-top` |
| Bench coverage | 90% lines and branches | lane 98.9% and 98.0%, top 99.8% and 99.5% | sign-off |
| Mutants | 85% of all, 70% in control | lane 100% and 85.0%, top 93.3% and 90.0% | sign-off |

## Release notes

| Item | State |
|---|---|
| Version | 1.0 |
| Built commit | 8c4ef94, by the release run R9 and T8e; its records are at commit 902f7d0, whose design, RTL, bench, constraint, flow, script and sign-off files equal 8c4ef94's (`git diff --stat 8c4ef94 902f7d0` lists only `runs/` and this README) |
| `dsk_lane` | SIGNOFF PASS, 29 passed (R9); `signoff run --release`: SIGNOFF PASS, 29 passed |
| `dsk_top` | SIGNOFF OPEN (not signed off), 29 passed; open: ir (T8e); `signoff run --release`: SIGNOFF FAIL (not signed off), 29 passed; failed: ir, since `--release` fails an open item |
| Hand-off | `make handoff`: 20 views in `build/handoff` (LEF, netlists, Liberty and clock arrivals of three corners, SDC of both modes, SPEF of three corners, the top's GDS) with `manifest.csv`, `SHA256SUMS`, `figures.csv` and `notes.txt` (integration notes, section 8); the checksums are in `runs/r9_t8_release.rst` |

Open items of release 1.0:

- `dsk_top:ir`: sign-off reads 3.12% on VSS (2.00% on VDD) against 2.5%,
  because its solver feeds each lane through one terminal on the lane's
  centre column; `make check-top-ir`, with each lane's current spread over
  its 12 supply straps, reads 1.27% VDD and 1.54% VSS. A `tool:` row; the
  chip must feed the top as the integration notes (section 6.2) state.
- Thin hold margins: the top's hold at FF is +3.4 ps in sign-off, and flat
  timing across both levels reads +1.6 ps at FF (the estimator's
  `updated[14]` into the profile RAM's write data, a path that rests on
  the RAM's typical-only view). Both meet the limit of 0; a rebuild may
  move them by a few ps, since the top's routing is not repeated byte for
  byte (run record R9 and T8e, section 6).
- Mutant survivors (specification, section 9.3), as the release run's
  sign-off lists them. Lane: 98 (XI's `delay` from `delay_step`; XI never
  slews), 107 (the capture gate enable with `!write_rst_n` inverted, which
  changes power before the start and the reset rule of the clock gates,
  and no port; no check catches it yet) and 108 (Farrow clock enable stuck
  on; caught by `make check-farrow-gate`). Top: 11 (the divider's `negative` register
  inverted; equivalent by reasoning, and 20,000 random divisions matched,
  but sign-off's proof did not finish), 24 (YI's Farrow clock enable stuck
  on through `active`; caught by `make check-farrow-gate`), 98 (XI's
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
  power are estimates (hand-off notes).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a SIGNOFF PASS at every level counts as signed off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog and Python 3 with NumPy.

## Use

The test command is `make ci`. It runs the function checks of both levels
(design, bench, coverage, mutants), the model's self-test, the lane through global
placement with its floorplan checks, and early sign-off of both levels.
`.ci/run` installs what is missing and calls it.

| Command | What it does |
|---|---|
| `make lane-place`, `make top-place` | Synthesis, floorplan, power grid and placement |
| `make lane-final`, `make top-final` | Clock tree, routing, fill, final report and GDS, run only when the contents of their inputs change |
| `make signoff` | Both levels to GDS with their sign-off runs, the project's own checks and the shift simulations, independent steps side by side on 12 flow threads; each step's verdict and wall time in `build/steps/summary.txt` |
| `make lane-views` | The lane's LEF and Liberty views for the top |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, layers, scan |
| `make checks` | Gray buses, latency, SLVT share, channels, four-state reset, snapshot RAM enable, Farrow clock gates, flat timing, flat clocks, converter capture and the top's IR drop |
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
