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

![Routed top with its four lanes, run T6w](runs/route_dsk_top.png)

## Status

The lane `dsk_lane` is **signed off** (run R7, SIGNOFF PASS). The top
`dsk_top` passes every sign-off check but one: its static IR drop on VSS,
which sign-off reads as 3.12% against 2.5% because it draws each lane's
whole current at one point. That row is a `tool:` row in
`signoff/pending`, and the project's own IR check, which spreads each
lane's current over its supply pins, stands in for it at 1.53%. The top's
verdict is therefore SIGNOFF OPEN, not PASS, and the block is **not signed
off** as a whole.

The figures come from T6w: one `make signoff NUM_CORES=8
SIGNOFF_FLAGS="-j 6"` from a clean checkout of commit 1df3f6d (its checks
at e52a055), whose build folder held R7's lane and T6's routed top, which
the content stamps took as current. It ran the top's repair round with the
new hold window at the lane clock chains' scan inputs, both sign-off runs,
the project checks and the shift simulations (`runs/t6w_signoff.rst`).
The top's sign-off within it failed only `record`, since the cell area had
moved more than 2% from the recorded T4e figure; a second top sign-off
with `--record` wrote the new figures to `runs/signoff.csv` and ended
SIGNOFF OPEN. Every project check passes on R7 and T6w, flat timing
included. The invocation itself ended with an error in the bad input of
the shift check, which no longer built; that case is mended (commit
49d5e4b). No single invocation has yet built both levels from an empty
build folder and ended with these verdicts.

The RTL is frozen at commit 8d7de65 (specification, section 7). The
testbench gained checks in its `delays` run after T6w (commit 83649d6);
bench, coverage and mutants of both levels on it give the same coverage
and mutation figures as T6w's sign-off. Figures
below come from the runs named; the run records are in `runs/`
(`t6w_signoff.rst` for T6w, `r7_t5_t6.rst` for R7, T5 and T6).

Sign-off verdicts:

| Level | Run | Verdict | Open classes |
|---|---|---|---|
| `dsk_lane` | R7 (in T6w's invocation) | PASS: 28 passed (`lock` not applicable in that checkout) | none |
| `dsk_lane` | R7 | PASS: 29 passed | none |
| `dsk_top` | T6w, second run with `--record` | OPEN: 27 passed; open: ir | `ir`: the `tool:` row, 3.12% VSS at lane YQ's terminal |
| `dsk_top` | T6w, in the invocation | FAIL: 27 passed; failed: record; open: ir | `record`: cell area 3,841.1 um2 against 3,681 recorded from T4e; `ir` as above |
| `dsk_top` | T5e | FAIL: 26 passed; failed: slack, clocks, electrical; open: ir | hold -0.075 ps at FF; 85.9 ps clock slew at TT |

The table gives the targets against the measured figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per core cycle | 64.00 (71.99 GS/s) | bench `test=workload`, sign-off of R7 and T6w |
| Latency, read to east output | at most 16 cycles, equal on all tributaries | 12 on all four | `make check-latency`, T6w's checks (RTL of 8d7de65) |
| Setup at SS, lane | slack at least 0 | +14.2 ps (func), +122.0 ps (shift) | sign-off of R7 |
| Hold at SS and FF, lane | slack at least 0 | +32.4 ps and +8.3 ps | sign-off of R7 |
| Slew, lane | at most 0.32 ns | 0.194 ns (SS), 0.147 ns (FF) | sign-off of R6 (R7 passes the same items) |
| Setup at SS, top | slack at least 0 | +4.5 ps (func, `rd_count[24]` into lane YQ), +404.1 ps (shift) | sign-off of T6w |
| Hold at SS and FF, top | slack at least 0 | +28.9 ps and +3.4 ps | sign-off of T6w |
| Clock slew, top | at most 60 ps at TT | 56.2 ps | sign-off of T6w |
| Flat timing, both levels | slack at least 0 | func setup at SS +14.3 ps (`rd_count` class +15.1 ps, converter words +31.2 ps), hold at FF +3.0 ps, hold at SS +30.7 ps; shift met | `make check-flat-timing`, R7 and T6w |
| Clock insertion, flat | at most 595 ps | core_clk 478.9 ps, lane clocks 214.1 ps (SS) | `make check-flat-clocks`, R7 and T6w |
| Clock skew, flat | at most 100 ps | core_clk 66.8 ps, lane clocks 30.3 ps (SS); core_clk 59.0 ps at FF | `make check-flat-clocks`, R7 and T6w |
| Gray pointer buses | delay at most 800 ps, spread at most 250 ps | 104.5 ps, 24.3 ps | `make check-gray-bus`, R7 (T6w's checks) |
| Partition utilization | 54% +- 3 | 56.1% routed | `make check-channels`, R7 |
| Channels between partitions | at most 12 um | 8.08 to 8.15 um | `make check-channels`, T6w |
| SLVT share | at most 28% of cells | 1.9% (top 0.5%, lane 2.1%) | `make check-slvt`, R7 and T6w |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.38%; top 1.26% VDD and 1.53% VSS with each lane's current on its pins (own check, stands in for sign-off's `ir`, see below) | sign-off of R7; `make check-top-ir`, T6w |
| Power at TT | | lane 58.0 mW; block 255.9 mW with its four lanes, on `test=workload` | sign-off of R7 and T6w |
| Four-state reset | no control output unknown | 47 of 47 known | `make check-reset-x`, T6w's checks |
| Snapshot RAM enable | only to write a beat or read a held snapshot | 0 idle cycles enabled in `edges` and `taplink` | `make check-ram-enable`, T6w's checks |
| Scan shift | every chain flushes | lane 4 chains, 5,944 flops; top 20 chains, 27,645 flops | `make scan-sim-lane`, `make scan-sim-top`, R7 and T6w |
| Size | planned 22,000 per lane, 14,000 top | 54,836 per lane, 28,708 top, 248,052 in all (routed, without taps, fill and decaps) | `make check-slvt`, R7 and T6w |
| Bench coverage | 90% lines and branches | lane 98.9% and 98.0%, top 99.8% and 99.5% | sign-off of R7 and T6w |
| Mutants | 85% of all, 70% in control | lane 96.7%, 85.0% in control; top 93.3%, 90.0% | sign-off of R7 and T6w |

Static IR drop at the top. Sign-off draws a hardened block's whole current
at one terminal in its centre. For a lane that is 82 mA entering the few
M6 pin straps beside one point of a 230 um block, which sets sign-off's
figure at the top. `make check-top-ir` (`scripts/check_top_ir.py`) runs
the same solver with the kit's resistances, sign-off's power of every
instance and the same feed points, and spreads each lane's current over
sinks every 2.7 um along its M6 pins. It fails on a top fed at one point
a rail. On T6w it gives 1.26% (VDD) and 1.53% (VSS) against 2.5%, with
each lane at R7's 58.0 mW and the lanes' own pins at 0.74% and 1.26%. On
T3's database with T4's grid drawn again, sign-off's model gave 2.00% and
3.11% where the own check gave 1.18% and 1.48%, and sign-off 1.6d reads
the same 2.00% and 3.12% on T6w.
The row `dsk_top:ir` in `signoff/pending` is a `tool:` row for this
reason, and the own check stands in for it.

RTL freeze. The RTL is frozen at commit 8d7de65. The outline, derived from
the synthesized lane at 54% partition utilization (specification, section
7), is a lane of 230.58 x 65.07 um (15,003.8 um2) and a top die of
274.752 x 288.9 um (79,375.9 um2), the goals for `die_area_um2` at the two
levels. A later RTL change needs a reason from a report, a review finding
or a failing test, given in its commit.

Open items stand in `signoff/pending` with their figures. Keys without a
colon are the project's own targets that miss; none is left. Release 1.0
and `signoff run --release` wait for a top that passes, which the IR row
prevents. `make handoff` on T6w's build collects the views of R7 and
T6w (integration notes, section 8).

## Release notes

Release 1.0 has not been made. `signoff run --release` admits no open
item, and the top's sign-off ends SIGNOFF OPEN on its IR row. The table
gives the candidate.

| Item | State |
|---|---|
| Version | 1.0 candidate, not released |
| Commit | 1df3f6d for the design and flow (T6w), e52a055 for the checks that judged it |
| `dsk_lane` | SIGNOFF PASS, 28 passed (R7); `signoff run --release` on R7's build with the bench of 83649d6: SIGNOFF PASS, 28 passed |
| `dsk_top` | SIGNOFF OPEN, 27 passed; open: ir (T6w) |
| Hand-off | `make handoff` on T6w's build: the lane's LEF, netlist, Liberty at SS, TT and FF with their clock arrivals, SDC for `func` and `shift` and SPEF for each corner; the top's GDS, netlist, SDC and SPEF; `manifest.csv`, `SHA256SUMS`, `figures.csv` and `notes.txt` (integration notes, section 8) |
| Open | `dsk_top:ir`: 3.12% on VSS by sign-off's one-terminal lane model against 2.5%, a `tool:` row; 1.53% by `make check-top-ir` |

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
| `make top-eco` | A repair round on the routed top: repair, legalization of changed cells alone, routing of their nets; part of `make signoff`, and read by its sign-off, checks and hand-off (made T5e, T6e and T6w) |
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
