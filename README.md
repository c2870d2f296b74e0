# skip_engine: early-skip decision engine

`skip_engine` decides HEVC skip for every 8x8 coding unit of a CTU row ahead
of motion search, in one of the four encoder cores of a game-streaming
encoder. For each 4x4 block it picks a candidate vector from the left and above
contexts, reads the prediction from a 128x128 reference window in eight SRAM
banks, transforms and quantizes the residual, estimates its rate, and
accumulates energy minus lambda times rate into the 8x8 margin. It is flat on
ASAP7 at 1.0667 GHz (937.5 ps) at SS, with ten SRAM macros, and is hardened
once and placed four times.

**Status: signed off, SIGNOFF PASS** (run R6, commit `7ebbf08`). The
figures below come from run R6 unless a row names another run. R6 rebuilt
every stage from an empty flow folder with `make final THREADS=8` (started
at commit `97d61d7`); the ECO, VT-swap and finish stages were then redone at
commit `1034ca5` with every earlier stage's inputs unchanged, and `make
signoff RECORD=1 THREADS=8` at commit `7ebbf08` built the views and ran the
whole `signoff` command and the project's own checks. Since every stage is
redone on the content of its inputs, that is one `make signoff` from a clean
checkout at `7ebbf08`. Sign-off gives **SIGNOFF PASS** with 29 groups
passing and the pending list empty (runs/r6_sixth_pass.rst,
runs/r6_signoff.txt, runs/signoff.csv), and `scripts/own_checks.sh`
passes. `signoff run --release` on the same build also gives SIGNOFF PASS
(30 groups). The flow took 2 h 46 min at eight threads (2 h 3 min of it detailed
routing) and the sign-off run and own checks about 20 minutes more. Release
1.0 is described in doc/release.rst. The passes before R6 are described in
runs/.

RTL freeze: the RTL was frozen at commit `0988112`, with the outline that
54% starting utilization gave: die 234.468 x 180.360 um, 42,288.6 um2 (core
230.148 x 176.040 um), which does not grow. One change followed, for a
failing check: R1's `rtl` check could not pair the registers of unpacked
arrays, which synthesis names by a flat index, so seven register arrays in
four modules are now declared packed (commit `bd17ad6`; see
runs/index.rst). On that RTL the `rtl` and `equiv` checks pass on
a synthesised netlist (7 of 7 and 6 of 6), and design, bench, coverage and
mutants pass; the change was not proved equal to the old RTL by a tool.
Runs R3, R5 and R6 routed it, and the `rtl` check passes on their layouts.
Synthesis gives 58,860 cells (the sign-off run counts 58,850). `make ci` on
a clean clone at commit `7ebbf08` with an empty HOME placed them
(timing-driven, with the fitted layer RC) at WNS +7.5 ps, TNS 0 and hold
+12.0 ps, 22,021 um2 and 7.0% SLVT, passed the floorplan check 7 of 7, and
took 11 minutes at six threads on a loaded machine. Later RTL changes need a
reason from a report, a review or a failing test.

![Layout of run R6, flops coloured by unit](doc/figures/layout_r6.png)

*Layout of run R6, final database. Flops are coloured by unit, other cells
grey, on a black ground. The eight window banks sit in two rows on the west
side with the keep-out (red) between them, and the two context memories
stand on the east edge. Timing-driven placement leaves a strip between the
logic and the context memories free. Drawn by `scripts/dump_placement.tcl`
and `scripts/layout_picture.py` from the final database of the sign-off run
above. Earlier runs' pictures are in `doc/figures/`.*

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | bit-exact against the reference model | nine bench runs pass on RTL; gatesim 18 of 18 on the synthesised and final netlists; coverage 100% of lines and branches; mutants 100% caught | R6 sign-off | met |
| RTL to layout | final netlist matches the RTL | rtl (7 proofs) and equiv (6 of 6) pass | R6 sign-off | met |
| Throughput | at most 384 cycles per CTU | 384 (`row_cycles` 23,093 for 60 CTUs) | R6 sign-off | met |
| Setup, SS, 937.5 ps | slack >= 0, extracted | +8.4 ps (R5: -2.9 ps); shift mode +5.5 ns | R6 sign-off | met |
| Hold, all corners, both modes | slack >= 0, extracted | +0.02 ps at FF (window bank 1's write data), +5.7 ps at SS, +10.9 ps at TT | R6 sign-off | met, no margin |
| Slew, capacitance | Liberty's 320 ps and limits | no pin over; worst 283.8 ps | R6 sign-off | met |
| Port registers | within 5% of the period of the mean (sign-off) | port skew 28.9 ps at SS (limit 46.9) | R6 sign-off | met |
| Memory clocks | within 30 ps of the registers' mean | within 30 ps at SS and FF; port registers -28.9 to +23.6 ps | R6, `scripts/clock_report.tcl` | met |
| Clock slew at TT | at most 60 ps | 50.5 ps worst (R5: 53.6 ps) | R6 sign-off | met |
| Scan shift, 100 MHz | eight chains | eight chains of 1,533 to 1,534 flops, flushed on the final netlist | R6, `scripts/scan_flush.sh` | met |
| No unknown control output after reset | four-state run | passes | `scripts/xcheck.sh` (Icarus) | met on RTL |
| Size | about 50,000 placed cells | 58,850 synthesized, 71,240 placed at `KEPT_COEFFS` = 6; the plan's corrected estimate for this design is about 72,500 (Size in the plan) | R6 sign-off, `flow/finish.tcl` | over the requirements' estimate |
| SLVT share | at most 32% of cells | 6.5% of 71,240 | R6, `scripts/check_floorplan.py` | met |
| Outline | 1.3:1, 54% starting utilization; die at most 42,289 um2 | 234.468 x 180.360 um die (42,288.6 um2), 54.08% | R6 sign-off (goals) | met, frozen |
| Keep-out | 20 x 20 um, no cells, no M1 to M4 | no cell and no M1 to M4 shape inside, routed | R6, `scripts/check_floorplan.py` | met |
| Pins | streams west, decisions east | as specified | R6 | met |
| Signal and supply layers | signals M2 to M7, supplies to M9 | routing check passes with top layer M7 and supplies M9 | R6 sign-off | met |
| Static IR drop | 2% per rail | VDD 1.45%, VSS 1.34% | R6 sign-off | met |
| DRC, LVS | clean | detailed route ends at 0 router violations (its own full count); sign-off's DRC passes (92 of 456 windows; 48,998 markers under 18 rules that stock blocks break too, not judged); LVS passes (memories as black boxes) | R6 | met |
| Margin loop | one cycle | +225.3 ps at SS, extracted, propagated clock | R6, `scripts/margin_loop.tcl` | met |
| Power | reported | 59.7 mW on the workload at TT | R6 sign-off | reported |

The requirements' size estimate of about 50,000 placed cells is missed at the
smallest `KEPT_COEFFS` the architecture accepts (6). About 12,300 flops hold
the vector store, the per-QP skip offsets, the fill buffer and the FIFOs,
which the plan makes registers, and hold buffers are the largest kind added
by the flow (8,507 in R5; Size in the plan gives the growth by kind and
unit). Nothing was padded or cut.

The project's own checks on R6's final layout (`scripts/own_checks.sh`) all
pass: the four-state reset check, the scan flush of all eight chains, the
margin loop on the extraction, the floorplan check (7 of 7, with the routed
keep-out) and the clock report.

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memories and clock gates behind wrappers |
| `tb/` | self-checking testbench, own behavioural memory models for local runs, `run_bench.sh` |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases (see its README) |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | synthesis settings and the Tcl stages from floorplan to the final layout |
| `scripts/` | own checks (floorplan and scan, margin loop, scan flush, four-state reset, clock report, `own_checks.sh`), a bad-input probe, layout picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `views/` | hand-off abstract LEF and Liberty models, written by `make views` and held by sign-off |
| `doc/` | plan, interface, design review, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, KLayout's Python module (`$PYTHON_EXE`)
and Python 3.11. Nothing is installed from a registry.

## Test command

    make ci

This runs `signoff run signoff/skip_engine.toml --only lock,design,bench,mutants,coverage`,
the flow through detailed placement at eight threads, `signoff run --early` on
the placed database, and `scripts/check_floorplan.py`, which holds the placed
design to the floorplan and scan targets. `tb/run_bench.sh` runs the bench
alone in about two seconds. Every stage is redone only when the content of
its inputs changes.

Outside CI:

| Command | What it builds or runs |
|---|---|
| `make final` | clock tree, clock repair, global and detailed route, ECO and VT swaps on the extracted layout, fill, `final.odb`, `final.v`, `final.gds` |
| `make views` | the hand-off views in `build/flow/views/`: LEF, Liberty at SS, TT and FF (one session a corner), SPEF, SDC, netlist, GDS |
| `make signoff` | all of the above from a clean checkout, then the whole `signoff` run and `scripts/own_checks.sh` (`RECORD=1` records the figures) |
| `make own-checks` | the project's own checks on the final layout |
| `make views-commit` | copies the built LEF and Liberty models to `views/` |
| `make integration` | four copies of the committed abstract at a stand-in top level (run I1) |

The project's own checks, each seen to fail on a bad input and failing when
it cannot run: the four-state reset simulation (`scripts/xcheck.sh`), the
scan flush of the final netlist through all eight chains
(`scripts/scan_flush.sh`), the margin loop (`scripts/margin_loop.tcl`), the
floorplan, keep-out, pin, macro, chain, layer and SLVT targets
(`scripts/check_floorplan.py`, on the final database too) and the clock
report (`scripts/clock_report.tcl`: insertion delay, spread, memory clocks
within 30 ps, port registers within 5% of the period; it fails on run C1's
database, where bank 1 stood at -32.9 ps).

## Closed and open

Figures from run R6 (sign-off at commit `7ebbf08`).

Closed: every check of the `signoff` command (SIGNOFF PASS, pending list
empty), among them the function on RTL, synthesised and final netlists, RTL
to layout, setup and hold in both modes at SS, TT and FF, slew and
capacitance, clock slew at TT, port skew, static IR drop, DRC, LVS, routing,
the grid, the outline goal and the rebuilt views; the project's own checks
(reset, scan flush, margin loop, floorplan, memory clocks); the detailed
route's own count at zero; the hand-off views and the four-copy integration
trial (run I1); `make signoff` from a clean checkout in about three hours.

Open or weak, none of them judged by sign-off:
- hold at FF has no margin: +0.02 ps into window bank 1's write data. Flat
  timing of the block inside the top level has not been run, and blocks
  have read 4 to 6 ps worse there than alone.
- the ECO stage cannot insert buffers: the router does not finish an
  incremental route of the read-back routed database (R5: 1,144 violations
  held for 60 iterations; R6: 889 within its first 20-minute iteration for
  24 changed nets), and the cause was not found. The stage therefore swaps
  flavours only, unless `ECO_BUFFERS=1` is given, and closure rests on the
  stages before routing (runs C3, C4, R6).
- the monitor cannot be wired from outside the block: the abstract
  obstructs M1 to M4 around the keep-out and M5 to M7 over it (run I1).
- size: 71,240 placed cells against the requirements' estimate of about
  50,000.
- the memories have a typical timing view only, so every slack through
  them is an estimate.
