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

![Routed top with its four lanes](runs/route_dsk_top.png)

## Status

The design is **not signed off**. Both levels are routed to GDS at 889 ps
(lane run R3, top run T2) and each has had a whole sign-off run. The lane
passes every check but one, the slew of one net. The top's first run
fails six classes, listed below; DRC, LVS, routing, equivalence, gate
simulation, clocks and power pass at both levels. The RTL is frozen at
commit 8d7de65 (specification, section 7). Figures below come from the
runs named, on the commits named; the run records are in `runs/`.

Sign-off verdicts:

| Level | Run | Verdict | Failing classes |
|---|---|---|---|
| `dsk_lane` | R3 (flow of 6cd0446, lane RTL unchanged since 9cc09e6) | OPEN (FAIL on its first run, whose pending rows were stale) | `electrical`: slew 0.365 ns on one net, limit 0.32 ns |
| `dsk_top` | T2 (flow of d53cf24, RTL 8d7de65) | FAIL | `slack` (lane scan outputs -81 ps in func mode, hold -0.6 ps at FF), `ir` (6.65% VDD, 9.02% VSS), `electrical` (one scan port unbuffered), `levels` (the lane is OPEN), `structure` and `crossings` (configuration, fixed after the run and passing alone) |

The table gives the targets against the measured figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 | bench `test=workload`, sign-off of R3 and T2 |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency`, RTL of 8d7de65 |
| Setup at SS, lane | slack at least 0 | +12.8 ps (func), +204 ps (shift) | sign-off of R3 |
| Hold at SS and FF, lane | slack at least 0 | +37.0 ps and +9.7 ps | sign-off of R3 |
| Setup at SS, top | slack at least 0 | +3.25 ps (func registers), -81.0 ps (lanes' scan outputs at their ports, func), +402.6 ps (shift) | sign-off of T2 |
| Hold at SS and FF, top | slack at least 0 | +27.2 ps and -0.6 ps (`scan_in[12]`) | sign-off of T2 |
| Flat timing, both levels | slack at least 0 | setup at SS -65.1 ps (converter inputs into the lanes), -32.7 ps (top into lane YQ), -0.6 ps (`tap_last`); hold met (+2.2 ps at FF); shift met | `make check-flat-timing`, R3 and T2 |
| Clock insertion, flat | at most 595 ps | core_clk 493.3 ps, lane clocks 212.5 ps (SS) | `make check-flat-clocks`, R3 and T2 |
| Clock skew, flat | at most 100 ps | core_clk 79.8 ps, lane clocks 44.1 ps (SS) | `make check-flat-clocks`, R3 and T2 |
| Gray pointer buses | delay at most 800 ps, spread at most 250 ps | 104.4 ps, 24.5 ps | `make check-gray-bus`, R3 |
| Partition utilization | 54% | 58.4% routed (miss), 53.6% placed | `make check-channels`, R3; P1 |
| Channels between partitions | at most 12 um | 8.08 to 8.15 um | `make check-channels`, T2 |
| SLVT share | at most 28% of cells | 1.9% (top 0.3%, lane 2.0%) | `make check-slvt`, R3 and T2 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.35%; top 6.65% VDD and 9.02% VSS (miss) | sign-off of R3 and T2 |
| Power at TT | | lane 59.2 mW, top 22.5 mW of its own, on `test=workload` | sign-off of R3 and T2 |
| Four-state reset | no control output unknown | 47 of 47 known | `make check-reset-x`, RTL of 8d7de65 |
| Scan shift | every chain flushes | 4 lane chains, 20 top chains pass; a cut chain fails | `make scan-sim-lane scan-sim-top scan-sim-cut`, R3 and T2 |
| Size | planned 22,000 per lane, 14,000 top | 59,641 per lane, 25,212 top, about 264,000 in all (routed) | R3, T2 |
| Bench coverage | 90% lines and branches | lane 98.9% and 98.0%, top 99.8% and 99.5% | sign-off of R3 and T2 |
| Mutants | 85% of all, 70% in control | lane 29 of 30, 17 of 20; top 28 of 30, 17 of 20 | sign-off of R3 and T2 |

RTL freeze. The RTL is frozen at commit 8d7de65. The outline, derived from
the synthesized lane at 54% partition utilization (specification, section
7), is a lane of 230.58 x 65.07 um (15,003.8 um2) and a top die of
274.752 x 288.9 um (79,375.9 um2), the goals for `die_area_um2` at the two
levels. A later RTL change needs a reason from a report, a review finding
or a failing test, given in its commit.

Open items stand in `signoff/pending` with their figures. Keys without a
colon are the project's own targets that miss.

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
| `make lane-final`, `make top-final` | Clock tree, routing, fill, final report and GDS |
| `make signoff` | Every level to GDS, its sign-off run, and the project's own checks |
| `make lane-views` | The lane's LEF and Liberty views for the top |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, layers, scan |
| `make checks` | Gray buses, latency, SLVT share, channels, four-state reset, flat timing and flat clocks |
| `make lane-eco` | Slew repair on the routed lane (not yet converged) |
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
