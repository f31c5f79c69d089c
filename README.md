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

![Routed top with its four lanes, run T6w, which T7e repeats](runs/route_dsk_top.png)

## Status

The lane `dsk_lane` is **signed off** (SIGNOFF PASS, run R8). The top
`dsk_top` passes every sign-off check but `ir`, its static drop, which
sign-off reads as 3.12% on VSS against 2.5% because its solver joins each
lane's pins at one terminal on the lane's centre column. That item is a
`tool:` row in `signoff/pending`, and `make check-top-ir`, which spreads
each lane's current over its supply pins, stands in for it at 1.53%. The
top's verdict is SIGNOFF OPEN (run T7e), so the block is **not signed
off** as a whole, and release 1.0 has not been made.

R8 and T7e are one `make signoff` and one `make handoff` from an empty
build folder, on a clean checkout of commit f7d15c8 beside the locked
limits, in 4 h 32 min on 12 flow threads. They repeat R7 and T6w exactly,
and every project check passed in them. Later commits added the bench run
`reference`, exact checks after a lane restart, `make check-farrow-gate`
and the hand-off's memory count, which that run did not include; the
mutation figures below come from the later bench. The run table, every
sign-off verdict and the run records are in `runs/` (`runs.rst`,
`r8_t7_signoff.rst`). The RTL is frozen at commit 8d7de65 (specification,
section 7).

The table gives the targets against the measured figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 (71.99 GS/s) | sign-off of R8 and T7e, `test=workload` |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency`, T7e |
| Setup at SS | slack at least 0 | lane +14.2 ps, top +4.5 ps (func); shift +122.0 and +404.1 ps | sign-off of R8 and T7e |
| Hold at SS and FF | slack at least 0 | lane +32.4 and +8.3 ps, top +28.9 and +3.4 ps | sign-off of R8 and T7e |
| Clock slew, top | at most 60 ps at TT | 56.2 ps | sign-off of T7e |
| Flat timing, both levels | slack at least 0 | setup +14.3 ps, hold +3.0 ps (FF) and +30.7 ps (SS); shift met | `make check-flat-timing`, R8 and T7e |
| Clock insertion and skew, flat | at most 595 ps and 100 ps | core_clk 478.9 and 66.8 ps, lane clocks 214.1 and 30.3 ps (SS) | `make check-flat-clocks`, R8 and T7e |
| Gray pointer buses | delay at most 800 ps, spread at most 250 ps | 104.5 ps, 24.3 ps | `make check-gray-bus`, R8 |
| Partition utilization | 54.0% at the floorplan (outline derivation) | 56.1% routed, within the check's own 3-point tolerance | `make check-channels`, R8 |
| Channels between partitions | at most 12 um | 8.08 to 8.15 um | `make check-channels`, T7e |
| SLVT share | at most 28% of cells | 1.9% (top 0.5%, lane 2.1%) | `make check-slvt`, R8 and T7e |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.38%; top 1.26% VDD, 1.53% VSS (own check); sign-off 3.12% VSS (`tool:` row) | sign-off of R8, `make check-top-ir` on T7e |
| Power at TT | | lane 58.0 mW, block 255.8 mW on `test=workload` | sign-off of R8 and T7e |
| Scan shift | every chain flushes | lane 4 chains, 5,944 flops; top 20 chains, 27,645 flops | `make scan-sim-lane`, `make scan-sim-top`, R8 and T7e |
| Bench coverage | 90% lines and branches | lane 98.9% and 98.0%, top 99.8% and 99.5% | sign-off of R8 and T7e |
| Mutants | 85% of all, 70% in control | lane 100% and 85.0%, top 93.3% and 90.0% | CI run of commit 1be010c (R8 and T7e: lane 96.7% and 85.0%) |

## Release notes

Release 1.0 has not been made. The table gives the candidate.

| Item | State |
|---|---|
| Version | 1.0 candidate, not released |
| Commit | f7d15c8 for the run R8 and T7e; later commits change the bench, add a check and mend the hand-off's notes |
| `dsk_lane` | SIGNOFF PASS, 29 passed (R8); `signoff run --release` on R7's build, which R8 repeats: SIGNOFF PASS, 28 passed |
| `dsk_top` | SIGNOFF OPEN, 29 passed; open: ir (T7e) |
| Hand-off | `make handoff` after R8 and T7e: 20 files with `manifest.csv`, `SHA256SUMS`, `figures.csv` and `notes.txt` (integration notes, section 8) |
| Open | `dsk_top:ir`, 3.12% on VSS by sign-off's one-terminal lane model against 2.5%, a `tool:` row; 1.53% by `make check-top-ir` |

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
| `make checks` | Gray buses, latency, SLVT share, channels, four-state reset, snapshot RAM enable, Farrow clock gates, flat timing, flat clocks and the top's IR drop |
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
