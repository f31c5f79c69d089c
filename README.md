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

![Placed lane partition](runs/place_dsk_lane.png)

## Status

The design is **not signed off**. Both levels are placed at 889 ps with setup
met at the slow corner with ideal clocks, and the lane is routed with its
clock trees (run R1). The top's clock tree and routing, both GDS files and the
whole sign-off run at each level are open. `make signoff` rebuilds every
level and runs the command and the project's own checks; it has not yet run
to its end.

The table gives the targets against the measured figures. Each figure names
its run (records in `runs/`) and the commit it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 | bench `test=workload`, 92c0bdb |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency`, 4322e82 |
| Setup at SS, lane | slack at least 0 | +7.96 ps routed (flow's final report) | R1, 81c3eaf |
| Setup at SS, top | slack at least 0 | +15.4 ps placed, ideal clocks | P2, c1a8141 |
| Hold at SS and FF | slack at least 0 | open (no clock tree yet) | |
| Clock insertion, skew | at most 595 ps, 100 ps | lane share: core_clk 256 to 375 ps, lane_clk mean 210 ps; flat figure open | R1, 81c3eaf |
| Gray pointer buses | delay at most 800 ps, spread at most 250 ps | 109 ps, 34 ps (placed lane) | `make check-gray-bus`, 4322e82 |
| Partition utilization | 54% | 53.6% | P1, c1a8141 |
| Channels between partitions | at most 12 um | 8.08 to 8.15 um | P2, c1a8141 |
| SLVT share | at most 28% of cells | 0.2% (placed) | P1 and P2, c1a8141 |
| Static IR drop | 0.5% lane, 2.5% top | open (no routed grid yet) | |
| Lane size | planned 22,000 cells | 51,244 (`FARROW_TAPS` = 4) | P1, c1a8141 |
| Top size | planned 14,000 cells | 21,045 | P2, c1a8141 |
| Bench coverage | 90% lines and branches | 99.8% and 99.0% | signoff `coverage`, 92c0bdb |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff `mutants`, 92c0bdb |

Open items stand in `signoff/pending` with their reasons.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a SIGNOFF PASS at every level counts as signed off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog and Python 3 with NumPy.

## Use

The test command is `make ci`. It runs the function checks of both levels
(design, bench, mutants), the model's self-test, the lane through global
placement with its floorplan checks, and early sign-off of both levels.
`.ci/run` installs what is missing and calls it.

| Command | What it does |
|---|---|
| `make lane-place`, `make top-place` | Synthesis, floorplan, power grid and placement |
| `make lane-final`, `make top-final` | Clock tree, routing, fill, final report and GDS |
| `make signoff` | Every level to GDS, its sign-off run, and the project's own checks |
| `make lane-views` | The lane's LEF and Liberty views for the top |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, layers, scan |
| `make checks` | Gray buses, latency, SLVT share, channels, four-state reset, flat timing |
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
