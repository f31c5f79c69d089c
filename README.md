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

The design is **not signed off**. Both levels are routed to GDS at 889 ps,
the lane by run R4 (flow of f9fd2bc) and the top by run T3 (flow of
c2edd7f, with R4's views), and each had a whole sign-off run. The lane
passes every check but the slew of one net. The top's misses are the
static IR drop, which with the lanes' own currents counted is six times
its share, two small timing misses at its ports, and the levels check,
which waits for a lane that passes. The RTL is frozen at commit 8d7de65
(specification, section 7). Figures below come from the runs named; the
run records are in `runs/` (`r4_t3.rst` for R4 and T3).

Sign-off verdicts:

| Level | Run | Verdict | Open classes |
|---|---|---|---|
| `dsk_lane` | R4 | OPEN: 27 passed, open: electrical | `electrical`: slew 0.349 ns at FF and 0.327 ns at SS on one select net (44 loads over 72 um), limit 0.32 ns |
| `dsk_top` | T3 | OPEN: 26 passed, open: ir, slack, levels | `ir` (15.73% VDD, 14.94% VSS at lane YQ's supply terminal, limit 2.5%), `slack` (a lane clock chain's scan output -14.8 ps in func mode, converter hold in shift mode -3.3 ps at FF), `levels` (the lane is OPEN) |

The table gives the targets against the measured figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 | bench `test=workload`, sign-off of R4 and T3 |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency`, RTL of 8d7de65 |
| Setup at SS, lane | slack at least 0 | +14.2 ps (func), +94.9 ps (shift) | sign-off of R4 |
| Hold at SS and FF, lane | slack at least 0 | +35.6 ps and +10.5 ps | sign-off of R4 |
| Setup at SS, top | slack at least 0 | register paths meet (setup/func/SS passes; the flow's own report gives +9.2 ps); -14.8 ps at the lane clock chains' scan outputs (func); +399.4 ps (shift) | sign-off of T3 |
| Hold at SS and FF, top | slack at least 0 | +21.0 ps (SS) and +4.0 ps (FF, func); -3.3 ps in shift mode at FF on four converter pins | sign-off of T3 |
| Flat timing, both levels | slack at least 0 | func setup at SS: the lane clock chains' scan inputs -129.2 ps (XI) and -32.0 to -39.8 ps (others); converter words +7.9 ps, `rd_count` +39.8 ps, `tap_last` +87.2 ps; hold at SS and FF and all of shift met | `make check-flat-timing`, R4 and T3 |
| Clock insertion, flat | at most 595 ps | core_clk 523.0 ps, lane clocks 213.3 ps (SS) | `make check-flat-clocks`, R4 and T3 |
| Clock skew, flat | at most 100 ps | core_clk 101.8 ps (miss, from a lane regfile's read clock hung 30 ps early), lane clocks 48.5 ps (SS); core_clk 66.6 ps at FF | `make check-flat-clocks`, R4 and T3 |
| Gray pointer buses | delay at most 800 ps, spread at most 250 ps | 120.6 ps, 40.4 ps | `make check-gray-bus`, R4 |
| Partition utilization | 54% +- 3 | 55.6% routed | `make check-channels`, R4 |
| Channels between partitions | at most 12 um | 8.08 to 8.15 um | `make check-channels`, T3 |
| SLVT share | at most 28% of cells | 1.3% (top 0.4%, lane 1.4%) | `make check-slvt`, R4 and T3 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.39%; top 15.73% VDD and 14.94% VSS with each lane at its own 57.67 mW (miss), 4.30% and 4.38% with the lanes at 0 as the whole T3 run counted them (miss) | sign-off of R4; T3 (`--only power,ir`) and its whole run |
| Power at TT | | lane 57.7 mW; top 253.4 mW with its four lanes (`--only power,ir`), 22.7 mW of its own, on `test=workload` | sign-off of R4 and T3 |
| Four-state reset | no control output unknown | 47 of 47 known | `make check-reset-x`, RTL of 8d7de65 |
| Snapshot RAM enable | only to write a beat or read a held snapshot | 0 idle cycles enabled in `edges` and `taplink` | `make check-ram-enable`, RTL of 8d7de65 |
| Scan shift | every chain flushes | 4 lane chains, 20 top chains pass; a cut chain fails | `make scan-sim-lane scan-sim-top scan-sim-cut`, R4 and T3 |
| Size | planned 22,000 per lane, 14,000 top | 53,981 per lane, 25,984 top (routed) | R4, T3 |
| Bench coverage | 90% lines and branches | lane 98.9% and 98.0%, top 99.8% and 99.5% | sign-off of R4 and T3 |
| Mutants | 85% of all, 70% in control | lane 29 of 30, 17 of 20; top 28 of 30, 18 of 20 | sign-off of R4 and T3 |

RTL freeze. The RTL is frozen at commit 8d7de65. The outline, derived from
the synthesized lane at 54% partition utilization (specification, section
7), is a lane of 230.58 x 65.07 um (15,003.8 um2) and a top die of
274.752 x 288.9 um (79,375.9 um2), the goals for `die_area_um2` at the two
levels. A later RTL change needs a reason from a report, a review finding
or a failing test, given in its commit.

Open items stand in `signoff/pending` with their figures. Keys without a
colon are the project's own targets that miss. `make signoff` has not yet
been run from a clean checkout in one invocation: R4 and T3 were built with
the same targets, stage by stage. `make handoff HANDOFF_LANE_RUN=R4
HANDOFF_TOP_RUN=T3` collected their 20 views with a manifest (both
verdicts OPEN); the release run and `signoff run --release` wait for a
clean `make signoff` with both levels passing. The figures come from R4
(flow of f9fd2bc) and T3 (flow of c2edd7f), as `runs/runs.rst` lists.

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
| `make signoff` | Every level to GDS, its sign-off run, and the project's own checks |
| `make lane-views` | The lane's LEF and Liberty views for the top |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, layers, scan |
| `make checks` | Gray buses, latency, SLVT share, channels, four-state reset, snapshot RAM enable, flat timing and flat clocks |
| `make check-cases`, `make stamp-case`, `make handoff-case` | Each own check, the flow stamps and the hand-off on a bad input, which must fail |
| `make handoff` | The hand-off views of both levels with their manifest (after `make signoff`) |
| `make lane-eco` | Slew repair on the routed lane by splitting nets (not yet converged) |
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
