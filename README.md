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

![Routed top with its four lanes, run T5e](runs/route_dsk_top.png)

## Status

The lane `dsk_lane` is **signed off**. Run R7, the lane of one `make
signoff` from a clean checkout of commit a99372e with an empty build
folder, ends SIGNOFF PASS (29 passed) and reproduces R6 to the cell.
The top `dsk_top` is **not signed off**. T5, the top of the same
invocation, was routed and repaired by `make top-eco` (T5e) within it; its
sign-off run ends SIGNOFF FAIL (26 passed; failed: slack, clocks,
electrical; open: ir), below and in `runs/r7_t5_t6.rst`.

T5 was built on lane views whose input setup and hold arcs lacked the
SDC's derates: `write_timing_model` writes the same arcs with and without
them (design review C8). The top's own runs and its sign-off read those
views, so they saw up to 38.7 ps more setup slack at the lanes' inputs
than flat timing, which misses on T5e by -13.5 ps from `u_start/rd_count`
into lane YQ's regfile. The views now carry the derates (commit
f6a9de1), and flat timing now counts the hold of the converter words and
the lane clock chains' scan inputs from the port's edge, as the
specification does (commit 2e83bbe). T6 is the top from its RTL on the
corrected views, in a build of its own on 8 threads: the top's own run then
sees the `rd_count` class that flat timing sees, and flat setup meets
at SS in both modes. T6 has not been through sign-off.

The RTL is frozen at commit 8d7de65 (specification, section 7). Figures
below come from the runs named; the run records are in `runs/`
(`r7_t5_t6.rst` for R7, T5, T5e and T6).

Sign-off verdicts:

| Level | Run | Verdict | Open classes |
|---|---|---|---|
| `dsk_lane` | R7 | PASS: 29 passed | none |
| `dsk_lane` | R6 | PASS: 28 passed | none |
| `dsk_top` | T5e | FAIL: 26 passed; failed: slack, clocks, electrical; open: ir | `slack`: hold -0.075 ps at FF on one top path into a scan input; `clocks`: 85.9 ps clock slew at TT against 60 ps at one flop 85 um from its leaf buffer; `electrical`: every slew and load item passed, and the check failed on T4e's pending row, which sign-off read as it started; `ir`: the `tool:` row, 3.12% VSS at lane YQ's terminal |
| `dsk_top` | T4e | OPEN: 27 passed; open: ir, electrical | slew 81.7 ps at `u_lane_yq/rd_count[1]` at FF against 70 ps; `ir` as above |

The table gives the targets against the measured figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 | bench `test=workload`, sign-off of R7 |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency`, RTL of 8d7de65 |
| Setup at SS, lane | slack at least 0 | +14.2 ps (func), +122.0 ps (shift) | sign-off of R7 (R6 the same) |
| Hold at SS and FF, lane | slack at least 0 | +32.4 ps and +8.3 ps | sign-off of R7 |
| Slew, lane | at most 0.32 ns | 0.194 ns (SS), 0.147 ns (FF) | sign-off of R6 (R7 passes the same items) |
| Setup at SS, top | slack at least 0 | +3.7 ps (func), +400.3 ps (shift), on views without the derates; T6e +1.8 ps on the derated views (flow's report) | sign-off of T5e; flow of T6e |
| Hold at SS and FF, top | slack at least 0 | -0.075 ps at FF, one top path into a scan input (`difference[1]` to `out_data[57]/SI`); T6e -9.5 ps at the lane clock chains' `scan_in` by the flow's report | sign-off of T5e; flow of T6e |
| Flat timing, both levels | slack at least 0 | T5e: func setup at SS -13.5 ps from `u_start/rd_count[21]` to lane YQ's regfile read address, hold at FF -0.4 ps on the top path above; shift met. T6e: setup met (the `rd_count` class +11.1 ps), hold at FF -1.7 to -4.4 ps at the four lane clock chains' `scan_in`; shift met | `make check-flat-timing` (hold from the port's edge), R7 with T5e and with T6e |
| Clock insertion, flat | at most 595 ps | core_clk 477.8 ps, lane clocks 214.1 ps (SS) | `make check-flat-clocks`, R7 and T5e |
| Clock skew, flat | at most 100 ps | core_clk 73.0 ps, lane clocks 30.3 ps (SS); core_clk 56.7 ps at FF | `make check-flat-clocks`, R7 and T5e |
| Gray pointer buses | delay at most 800 ps, spread at most 250 ps | 104.5 ps, 24.3 ps | `make check-gray-bus`, R7 |
| Partition utilization | 54% +- 3 | 56.1% routed | `make check-channels`, R7 |
| Channels between partitions | at most 12 um | 8.08 to 8.15 um | `make check-channels`, T5e |
| SLVT share | at most 28% of cells | 1.9% (top 0.4%, lane 2.1%) | `make check-slvt`, R7 and T5e |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.38%; top 1.02% VDD and 1.55% VSS with each lane's current on its pins (own check, stands in for sign-off's `ir`, see below) | sign-off of R6; `make check-top-ir`, T4 |
| Power at TT | | lane 58.0 mW; block 255.1 mW with its four lanes, on `test=workload` | sign-off of R7 and T5e |
| Four-state reset | no control output unknown | 47 of 47 known | `make check-reset-x`, RTL of 8d7de65 |
| Snapshot RAM enable | only to write a beat or read a held snapshot | 0 idle cycles enabled in `edges` and `taplink` | `make check-ram-enable`, RTL of 8d7de65 |
| Scan shift, lane | every chain flushes | 4 chains, 5,944 flops | `make scan-sim-lane`, R6 |
| Size | planned 22,000 per lane, 14,000 top | 54,836 per lane, 26,722 top, 214,679 in all (routed) | R6, T4 |
| Bench coverage | 90% lines and branches | lane 98.9% and 98.0%, top 99.8% and 99.5% | sign-off of R7 and T5e |
| Mutants | 85% of all, 70% in control | lane 96.7%, 85.0% in control; top 93.3%, 90.0% | sign-off of R7 and T5e |

Static IR drop at the top. Sign-off draws a hardened block's whole current
at one terminal in its centre. For a lane that is 82 mA entering the few
M6 pin straps beside one point of a 230 um block, which sets sign-off's
figure at the top. `make check-top-ir` (`scripts/check_top_ir.py`) runs
the same solver with the kit's resistances, sign-off's power of every
instance and the same feed points, and spreads each lane's current over
sinks every 2.7 um along its M6 pins. It fails on a top fed at one point
a rail. On T4 it gives 1.02% (VDD) and 1.55% (VSS) against 2.5%, with
each lane at R6's 58.0 mW and the lanes' own pins at 0.74% and 1.24%. On
T3's database with T4's grid drawn again, sign-off's model gave 2.00% and
3.11% where the own check gave 1.18% and 1.48%.
The row `dsk_top:ir` in `signoff/pending` is a `tool:` row for this
reason, and the own check stands in for it.

RTL freeze. The RTL is frozen at commit 8d7de65. The outline, derived from
the synthesized lane at 54% partition utilization (specification, section
7), is a lane of 230.58 x 65.07 um (15,003.8 um2) and a top die of
274.752 x 288.9 um (79,375.9 um2), the goals for `die_area_um2` at the two
levels. A later RTL change needs a reason from a report, a review finding
or a failing test, given in its commit.

Open items stand in `signoff/pending` with their figures. Keys without a
colon are the project's own targets that miss. One `make signoff
NUM_CORES=8 SIGNOFF_FLAGS="-j 6"` from a clean checkout of a99372e with
an empty build folder built R7, its views, T5 and T5e and ran both
sign-off runs in one invocation, 6 h 3 min to the top's verdict; its
project checks and shift simulations had not finished when these records
were written (runs/r7_t5_t6.rst). T6 was built after it with the same targets on the
corrected views and has not been through sign-off; the next whole run
takes the top from its RTL again on those views. The release run,
`make handoff` on it and `signoff run --release` wait for a top that
passes; the hand-off views of the last collection are R6's and T4's.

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
| `make checks` | Gray buses, latency, SLVT share, channels, four-state reset, snapshot RAM enable, flat timing, flat clocks and the top's IR drop |
| `make check-cases`, `make stamp-case`, `make handoff-case` | Each own check, the flow stamps and the hand-off on a bad input, which must fail |
| `make handoff` | The hand-off views of both levels with their manifest (after `make signoff`) |
| `make lane-eco` | Slew repair on the routed lane by splitting nets (tried on R4, not converged; R6 needs none) |
| `make top-eco` | A repair round on the routed top: repair, legalization of changed cells alone, routing of their nets; part of `make signoff`, and read by its sign-off, checks and hand-off (made T5e and T6e) |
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
