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

The lane `dsk_lane` is **signed off**: run R6 (flow of 4f9f931) ends
SIGNOFF PASS. The top `dsk_top` is **not signed off**. It was routed to GDS
by run T4 (flow of 997eb6d on R5's views, merged with R6's lane) and then
repaired in place by one round of `make top-eco` (run T4e, commit
522962a), whose sign-off run is OPEN (27 passed; open: ir, electrical). Setup and
hold now meet at the top (+4.7 ps and +0.6 ps). Left open are one pin's
slew at FF (lane YQ's `rd_count[1]`, 81.7 ps against the 70 ps that the
FF view allows) and the static IR drop. The IR row is a tool item:
sign-off draws each lane's whole current at one point in its centre, and
the project's own check, which spreads that current over the lane's
supply pins, stands in for it. The RTL is frozen at commit 8d7de65
(specification, section 7). Figures below come from the runs named; the
run records are in `runs/` (`r5_r6_t4.rst` for R5, R6, T4 and T4e).

Sign-off verdicts:

| Level | Run | Verdict | Open classes |
|---|---|---|---|
| `dsk_lane` | R6 | PASS: 28 passed | none |
| `dsk_top` | T4e | OPEN: 27 passed; open: ir, electrical | `electrical` (slew 81.7 ps at `u_lane_yq/rd_count[1]` at FF against 70 ps), `ir` (a `tool:` row: sign-off's model reads 3.12% VSS at lane YQ's terminal; the own check gives 1.02% VDD and 1.55% VSS on T4) |
| `dsk_top` | T4 | OPEN: 26 passed; open: ir, slack, electrical | before the repair round: setup -4.4 ps and slew 0.337 ns at `rd_count[1]`, hold -3.4 ps at `scan_in[0]` |

The table gives the targets against the measured figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 | bench `test=workload`, sign-off of R6 |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency`, RTL of 8d7de65 |
| Setup at SS, lane | slack at least 0 | +14.2 ps (func), +122.0 ps (shift) | sign-off of R6 |
| Hold at SS and FF, lane | slack at least 0 | +32.4 ps and +8.3 ps | sign-off of R6 |
| Slew, lane | at most 0.32 ns | 0.194 ns (SS), 0.147 ns (FF) | sign-off of R6 |
| Setup at SS, top | slack at least 0 | +4.7 ps (func; T4 before the repair round: -4.4 ps at `rd_count[1]`) | sign-off of T4e |
| Hold at SS and FF, top | slack at least 0 | +0.6 ps at FF (T4: -3.4 ps at `scan_in[0]`) | sign-off of T4e |
| Flat timing, both levels | slack at least 0 | func setup at SS: -9.3 ps from `u_start/rd_count[21]` to lane YQ's regfile read address; every other class, hold at SS and FF and all of shift met (T4: -68.5 ps on the `rd_count[1]` net) | `make check-flat-timing`, R6 and T4e |
| Clock insertion, flat | at most 595 ps | core_clk 481.3 ps, lane clocks 214.1 ps (SS) | `make check-flat-clocks`, R6 and T4 |
| Clock skew, flat | at most 100 ps | core_clk 72.2 ps, lane clocks 30.3 ps (SS); core_clk 50.4 ps at FF | `make check-flat-clocks`, R6 and T4 |
| Gray pointer buses | delay at most 800 ps, spread at most 250 ps | 104.5 ps, 24.3 ps | `make check-gray-bus`, R6 |
| Partition utilization | 54% +- 3 | 56.1% routed | `make check-channels`, R6 |
| Channels between partitions | at most 12 um | 8.08 to 8.15 um | `make check-channels`, T4 |
| SLVT share | at most 28% of cells | 1.9% (top 0.4%, lane 2.1%) | `make check-slvt`, R6 and T4 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.38%; top 1.02% VDD and 1.55% VSS with each lane's current on its pins (own check, stands in for sign-off's `ir`, see below) | sign-off of R6; `make check-top-ir`, T4 |
| Power at TT | | lane 58.0 mW; block 255.1 mW with its four lanes, on `test=workload` | sign-off of R6 and T4 |
| Four-state reset | no control output unknown | 47 of 47 known | `make check-reset-x`, RTL of 8d7de65 |
| Snapshot RAM enable | only to write a beat or read a held snapshot | 0 idle cycles enabled in `edges` and `taplink` | `make check-ram-enable`, RTL of 8d7de65 |
| Scan shift, lane | every chain flushes | 4 chains, 5,944 flops | `make scan-sim-lane`, R6 |
| Size | planned 22,000 per lane, 14,000 top | 54,836 per lane, 26,722 top, 214,679 in all (routed) | R6, T4 |
| Bench coverage | 90% lines and branches | lane 98.9% and 98.0%, top 99.8% and 99.5% | sign-off of R6 and T4 |
| Mutants | 85% of all, 70% in control | lane 96.7%, 85.0% in control; top 93.3%, 90.0% | sign-off of R6 and T4 |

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
colon are the project's own targets that miss. `make signoff` has not yet
been run from a clean checkout in one invocation: R6 and T4 were built
with the same targets, stage by stage, and T4's GDS was merged again after
R6 replaced R5. `make handoff` collected R6's and T4's 20 views with a
manifest (lane PASS, top OPEN). The release run and `signoff run --release`
wait for a top that passes. `make top-eco`, the repair round that made T4e, runs by hand after
`make top-final`; `make signoff` and `make handoff` still take the flow's
result.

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
| `make top-eco` | A repair round on the routed top: repair, legalization of changed cells alone, routing of their nets (made T4e) |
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
