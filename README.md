# skip_engine: early-skip decision engine

`skip_engine` decides HEVC skip for every 8x8 coding unit of a CTU row ahead
of motion search, in one of the four encoder cores of a game-streaming
encoder. For each 4x4 block it picks a candidate vector from the left and above
contexts, reads the prediction from a 128x128 reference window in eight SRAM
banks, transforms and quantizes the residual, estimates its rate, and
accumulates energy minus lambda times rate into the 8x8 margin. It is flat on
ASAP7 at 1.0667 GHz (937.5 ps) at SS, with ten SRAM macros, and is hardened
once and placed four times.

**Status: not signed off.** The figures below come from run R5 (RTL of
commit `bd17ad6`, flow of commit `934082f`) unless a row names another run.
R5 rebuilt everything in an empty build folder on a new checkout: `make
final THREADS=8`, then `make signoff RECORD=1 THREADS=8`, with nothing edited
between them, so it is one `make signoff` from a clean checkout. The
whole, recorded `signoff` run (runs/r5_fifth_pass.rst, runs/r5_signoff.txt,
runs/signoff.csv) gives **SIGNOFF FAIL**: 24 groups pass, among them
structure, rtl, equivalence, gate-level simulation, DRC, LVS, routing,
grid and power; ir, clocks, electrical and record failed only because their
pending rows had nothing left to fail (static IR drop, clock slew at TT,
slew and the record are now met, and the rows are gone); open on the
pending list: slack, with setup -2.9 ps at SS on one endpoint and hold
-5.8 ps at FF on three. Beyond what sign-off judges, two misses stand: the
ECO stage's router left **1,144 violations** (signoff's DRC, on 92 of 456
windows, did not flag them), and window bank 4's clock is +33.7 ps from
the registers' mean at SS against the 30 ps limit (the project's clock
report fails). The ECO stage now routes every net again after its repair
(commit `0a29072`), which has not yet run. The first full pass (run R1,
commit `51f6e7d`) and the passes since are described in runs/.

RTL freeze: the RTL was frozen at commit `0988112`, with the outline that
54% starting utilization gave: die 234.468 x 180.360 um, 42,288.6 um2 (core
230.148 x 176.040 um), which does not grow. One change followed, for a
failing check: R1's `rtl` check could not pair the registers of unpacked
arrays, which synthesis names by a flat index, so seven register arrays in
four modules are now declared packed (commit `bd17ad6`; see
runs/index.rst). On that RTL the `rtl` and `equiv` checks pass on
a synthesised netlist (7 of 7 and 6 of 6), and design, bench, coverage and
mutants pass; the change was not proved equal to the old RTL by a tool.
Runs R3 and R5 routed it, and the `rtl` check passes on both layouts. Synthesis gives
58,860 cells (58,501 before; the sign-off run counts 58,850); `make ci` on a clean clone of it (run P5) places 60,903 cells at
11.2% SLVT with WNS +3.9 ps, TNS 0 and hold +11.9 ps, and passes the
floorplan check 7 of 7. Later RTL changes need a
reason from a report, a review or a failing test.

![Layout of run R5 after its ECO, flops coloured by unit, router violations in yellow](doc/figures/layout_r5.png)

*Layout of run R5, final database after the ECO. Flops are coloured by
unit, other cells grey, on a black ground; the eight window banks sit in
two rows on the west side with the keep-out (red) between them, and the
two context memories stand on the east edge. Each yellow square marks one
of the 1,144 violations that the ECO stage's router left; they lie where
the ECO rerouted nets, thickest in the descriptor store (blue, south).
Drawn by `scripts/dump_placement.tcl` and `scripts/layout_picture.py`
(with the router's report `5_3_eco_drc.rpt`) from the final database of
the sign-off run above. R1's and R3's pictures are in `doc/figures/`.*

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | bit-exact against the reference model | nine bench runs pass on RTL; gatesim 18 of 18 on the synthesised and final netlists; coverage 100% of lines and branches; mutants 100% caught | R5 sign-off | met |
| RTL to layout | final netlist matches the RTL | rtl (7 proofs) and equiv (6 of 6) pass; 10 of 37,878 compare points rest on random cycles | R5 sign-off | met |
| Throughput | at most 384 cycles per CTU | 384 (`row_cycles` 23,093 for 60 CTUs) | R5 sign-off | met |
| Setup, SS, 937.5 ps | slack >= 0, extracted | -2.9 ps on 1 of 25,305 endpoints (R3 without an ECO: -37.8 ps) | R5 sign-off | open |
| Hold, all corners, both modes | slack >= 0, extracted | -5.8 ps at FF on 3 endpoints, the inputs of window bank 4, whose clock is late; +8.4 ps at SS, +7.1 ps at TT | R5 sign-off | open |
| Slew | Liberty's 320 ps | no pin over (R3: 27) | R5 sign-off | met |
| Port registers | within 5% of the period of the mean (sign-off) | port skew 26.0 ps (limit 46.9) | R5 sign-off | met |
| Memory clocks | within 30 ps of the registers' mean | -11.2 to +33.7 ps at SS: window bank 4 is 3.7 ps over, after the ECO's clock slew buffer at its pin | R5, `scripts/clock_report.tcl` | open |
| Clock slew at TT | at most 60 ps | 53.6 ps worst (R3: 69.9 ps) | R5 sign-off | met |
| Scan shift, 100 MHz | eight chains | eight chains of 1,533 to 1,534 flops, flushed on the final netlist; shift-mode setup +5.5 ns | R5, `scripts/scan_flush.sh`, sign-off | met |
| No unknown control output after reset | four-state run | passes | `scripts/xcheck.sh` (Icarus) | met on RTL |
| Size | about 50,000 placed cells | 58,850 synthesized, 72,491 placed at `KEPT_COEFFS` = 6 | R5 sign-off, `flow/finish.tcl` | over the estimate, see below |
| SLVT share | at most 32% of cells | 10.4% of 72,491 | R5, `scripts/check_floorplan.py` | met |
| Outline | 1.3:1, 54% starting utilization | 234.468 x 180.360 um die, 54.08% | R5 | met, frozen |
| Keep-out | 20 x 20 um, no cells, no M1 to M4 | no cell and no M1 to M4 shape inside, routed | R5, `scripts/check_floorplan.py` | met |
| Pins | streams west, decisions east | as specified | R5 | met |
| Signal and supply layers | signals M2 to M7, supplies to M9 | routing check passes with top layer M7 and supplies M9 | R5 sign-off | met |
| Static IR drop | 2% per rail | VDD 1.16%, VSS 1.01% (R3: VSS 2.51%, before the grid's halo of 2.1 um) | R5 sign-off | met |
| DRC, LVS | clean | sign-off's DRC passes (92 of 456 windows; 51,966 markers under 20 rules that stock blocks break too, not judged); LVS passes (memories as black boxes); but the ECO stage's router reported 1,144 violations in its own check | R5 sign-off; R5 ECO log | open |
| Power | reported | 60.7 mW on the workload, 41.5 mW of it the memories' Liberty power | R5 sign-off | reported |

The size estimate of 50,000 cells is missed at the smallest `KEPT_COEFFS` the
architecture accepts (6). About 12,300 flops hold the vector store, the
per-QP skip offsets, the fill buffer and the FIFOs, which the plan makes
registers; at six coefficients `KEPT_COEFFS` is the nearest the design can
come.

The project's own checks on R5's final layout (`scripts/own_checks.sh`):
the four-state reset check, the scan flush of all eight chains, the margin
loop and the floorplan check (7 of 7, with the routed keep-out) pass; the
clock report fails, with window bank 4's clock at +33.7 ps from the
registers' mean at SS (limit 30 ps).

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
| `doc/` | plan, interface, design review, integration notes |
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
| `make final` | clock tree, clock repair, global and detailed route, ECO on the extracted layout, fill, `final.odb`, `final.v`, `final.gds` |
| `make views` | the hand-off views in `build/flow/views/`: LEF, Liberty at SS, TT and FF (one session a corner), SPEF, SDC, netlist, GDS |
| `make signoff` | all of the above from a clean checkout, then the whole `signoff` run and `scripts/own_checks.sh` (`RECORD=1` records the figures) |
| `make own-checks` | the project's own checks on the final layout |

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

Figures from run R5 (flow of commit `934082f`); later commits change the
ECO stage and the docs only.

Closed, on R5's layout: the function (RTL, synthesised and final
netlists), RTL to layout (rtl and equiv), throughput, structure, LVS,
routing, slew, clock slew at TT, the port registers' clock skew, static IR
drop on both rails, the floorplan, pin and layer targets, the outline
(frozen with the RTL), the recorded sign-off run (`runs/signoff.csv`), the
hand-off views (`make views`, one session a corner) and `make signoff`
from a clean checkout (run R5).

Open, with the cause of each in `signoff/pending` and runs/:
- the ECO stage's routing: it rerouted 3,620 nets among the routed wires
  and stopped improving at 1,144 router violations, 502 of them against
  the supply rails on M1 and M2; it wrote the database with them, and
  sign-off's DRC, which samples 92 of 456 windows and leaves 20 rules
  unjudged, did not flag them. The stage now routes every signal net again
  from its guides after the repair (commit `0a29072`), as the full detailed
  route did cleanly in R3 and R5, at about 1 h 52 min; not yet run.
- setup -2.9 ps at SS (one endpoint) and hold -5.8 ps at FF (three
  endpoints into window bank 4): the rerouting cost the repair's margins of
  5 and 3 ps.
- window bank 4's clock: +33.7 ps from the mean at SS (limit 30 ps). The
  ECO cured its clock pin's slew (85.1 ps at TT, 52 um from its delay
  buffer) with a buffer at the pin, which added about 39 ps; moving the
  delay buffer to the pin is the next change to the stage's clock slew
  repair, not yet made.
- size: 72,491 placed cells against about 50,000 planned.
