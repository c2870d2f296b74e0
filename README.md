# skip_engine: early-skip decision engine

`skip_engine` decides HEVC skip for every 8x8 coding unit of a CTU row ahead
of motion search, in one of the four encoder cores of a game-streaming
encoder. For each 4x4 block it picks a candidate vector from the left and above
contexts, reads the prediction from a 128x128 reference window in eight SRAM
banks, transforms and quantizes the residual, estimates its rate, and
accumulates energy minus lambda times rate into the 8x8 margin. It is flat on
ASAP7 at 1.0667 GHz (937.5 ps) at SS, with ten SRAM macros, and is hardened
once and placed four times.

**Status: release 1.1 is signed off: one `make signoff RECORD=1 THREADS=8`
from an empty build folder at commit `b5bc138` (run R9) gives SIGNOFF PASS
and the own checks pass. Release 1.0 (run R6, commit `7ebbf08`) stays
buildable from its commit.** The figures in the tables below come from run R8
(commit `b3a2783`), whose layout R9 repeated (runs/r9_signoff.txt,
runs/r8_release_1_1.rst).

Release 1.2 is in progress and not signed off. Its flow repairs hold with
the RVT hold cells, restitches the scan chains depth first along the clock
tree, keeps 5 ps of hold at FF for the top level's clock, and runs the stages
from a fixed scratch folder, the three that mirror cells on one thread, so
that a run repeats in any checkout (run D2). The block timed flat in four
copies of the trial top equalled the block alone within 0.01 ps inside every
copy, while the Liberty views were optimistic at the ports by up to 33 ps in
hold at FF, since they are written without OCV (run F1). At global route the
new flow needs 3,042 hold buffers where release 1.1's flow needs 7,946 (trial
T2). Run R11 (commit `2b5facd`), the first full run of that flow, routed
with 0 router violations and passed 28 of sign-off's 30 groups (the two
others, rebuilt views and recorded figures, fail for any run not yet
committed), with setup +26.0 ps, hold +2.5 ps, 3,205 hold buffers against
7,971 in release 1.1's flow, 65,329 placed cells, 10,281 um2 of cells and
59.3 mW. It is not a release: its restitch left nine flops off the scan
chains, which the scan flush and the floorplan check caught (fixed in
`8697bfe`, not yet rerun), and its hold is short of the 5 ps margin
(runs/r11_release_1_2_trial.rst). No release run of 1.2 has been made.

Release 1.1 keeps the RTL and netlist of release 1.0 and adds a corridor for
the monitor's wires. The die is fixed at the frozen outline. A corridor runs
from the keep-out to the north edge over the upper east window bank, on M7
along the strip and M5 to M7 over the keep-out, so that the top level can
wire the thermal and process monitor (Integration notes, Monitor corridor).
The ECO drops the clock nets' non-default rule before its route, which the
router otherwise reads back as 788 spacing markers on an untouched layout
(run E1), and repairs in two rounds. The timing views carry no input driving
cell, which had made the inputs' hold look up to 11.5 ps better at FF than
it is (run V1). OpenROAD runs without address randomization, since one of
its steps breaks ties by address and a first release run did not repeat run
R7 (run D1). `make integration` on the committed abstract routes every
monitor net of four copies with 0 overflows and 0 router violations and
feeds every monitor stand-in from the top grid (run I3). Release notes:
doc/release.rst; run record: runs/r8_release_1_1.rst.

RTL freeze: the RTL was frozen at commit `0988112`, with the outline that
54% starting utilization gave: die 234.468 x 180.360 um, 42,288.6 um2 (core
230.148 x 176.040 um), which does not grow. One change followed, for a
failing check: R1's `rtl` check could not pair the registers of unpacked
arrays, which synthesis names by a flat index, so seven register arrays in
four modules are now declared packed (commit `bd17ad6`; see
runs/index.rst). On that RTL the `rtl` and `equiv` checks pass on
a synthesised netlist (7 of 7 and 6 of 6), and design, bench, coverage and
mutants pass; the change was not proved equal to the old RTL by a tool.
Runs R3, R5, R6, R7, R8 and R9 routed it, and the `rtl` check passes on their
layouts. Synthesis gives 58,860 cells (the sign-off run counts 58,850).
`make ci` on a clean clone at commit `987c230` with an empty HOME placed them
(timing-driven, with the fitted layer RC, the corridor's obstructions in
place) at WNS +8.75 ps, TNS 0 and hold +11.83 ps, 22,027 um2 and 7.0% SLVT,
exactly as R7's placement at eight threads, passed the floorplan check 8 of
8, and took 8 minutes at six threads beside R7's detailed route. Later RTL changes need a
reason from a report, a review or a failing test.

![Layout of release 1.1 (run R8), flops coloured by unit](doc/figures/layout_r8.png)

*Layout of release 1.1 (run R8, repeated by R9), final database. Flops are coloured by unit, other cells
grey, on a black ground. The eight window banks sit in two rows on the west
side with the keep-out (red) between them, and the two context memories
stand on the east edge. The monitor corridor (blue) runs from the keep-out
over the upper east bank to the north edge, drawn as the block's routing
obstructions, which reach two tracks past the corridor. Drawn by
`scripts/dump_placement.tcl` and `scripts/layout_picture.py` from the final
database of the sign-off run above. Earlier runs' pictures are in
`doc/figures/`.*

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | bit-exact against the reference model | nine bench runs pass on RTL; gatesim 18 of 18 on the synthesised and final netlists; coverage 100% of lines and branches; mutants 100% caught | R8 sign-off | met |
| RTL to layout | final netlist matches the RTL | rtl (7 proofs) and equiv (6 of 6) pass | R8 sign-off | met |
| Throughput | at most 384 cycles per CTU | 384 (`row_cycles` 23,093 for 60 CTUs) | R8 sign-off | met |
| Setup, SS, 937.5 ps | slack >= 0, extracted | +27.3 ps (R6: +8.4 ps); shift mode +5.5 ns | R8 sign-off | met |
| Hold, all corners, both modes | slack >= 0, extracted, 10 ps uncertainty | +1.05 ps at FF (R6: +0.02 ps), +20.2 ps at SS, +12.0 ps at TT | R8 sign-off | met, 1 ps of margin |
| Slew, capacitance | Liberty's 320 ps and limits | no pin over (worst 260 ps at SS) | R8 sign-off | met |
| Port registers | within 5% of the period of the mean (sign-off) | port skew 28.3 ps at SS (limit 46.9) | R8 sign-off | met |
| Memory clocks | within 30 ps of the registers' mean | -12.4 to +10.2 ps at SS, -5.1 to +7.4 ps at FF; port registers -28.3 to +18.0 ps | R8, `scripts/clock_report.tcl` | met |
| Clock slew at TT | at most 60 ps | 53.1 ps worst (R6: 50.5 ps) | R8 sign-off | met |
| Scan shift, 100 MHz | eight chains | eight chains of 1,533 to 1,534 flops, flushed on the final netlist | R8, `scripts/scan_flush.sh` | met |
| No unknown control output after reset | four-state run | passes | `scripts/xcheck.sh` (Icarus) | met on RTL |
| Size | about 50,000 placed cells | 58,850 synthesized, 70,143 placed at `KEPT_COEFFS` = 6; the plan's corrected estimate for this design is about 72,500 (Size in the plan) | R8 sign-off, `flow/finish.tcl` | over the requirements' estimate |
| SLVT share | at most 32% of cells | 6.6% of 70,143 | R8, `scripts/check_floorplan.py` | met |
| Outline | 1.3:1, 54% starting utilization; die at most 42,289 um2 | 234.468 x 180.360 um die (42,288.6 um2), fixed in the floorplan, 54.08% | R8 sign-off (goals) | met, frozen |
| Keep-out | 20 x 20 um, no cells, no M1 to M4 | no cell and no M1 to M4 shape inside, routed | R8, `scripts/check_floorplan.py` | met |
| Monitor wiring | the top level can wire the monitor over each copy's keep-out | corridor on M7 (M5 to M7 over the keep-out), no block wire within two tracks of it; four copies' 32 monitor nets routed with 0 overflows and 0 router violations, each stand-in fed from the top grid by its own via stack | R8, `scripts/check_floorplan.py`; I3 on the committed abstract | met in the trial; the monitor's pins and current are assumed |
| Pins | streams west, decisions east | as specified | R8 | met |
| Signal and supply layers | signals M2 to M7, supplies to M9 | routing check passes with top layer M7 and supplies M9 | R8 sign-off | met |
| Static IR drop | 2% per rail | VDD 1.05%, VSS 0.93% (the monitor's current is not in the block's grid) | R8 sign-off | met |
| DRC, LVS | clean | detailed route and both ECO routes end at 0 router violations (the router's own full count); sign-off's DRC passes (92 of 456 windows; 49,000 markers under 18 rules that stock blocks break too, not judged); LVS passes (memories as black boxes) | R8 | met |
| Margin loop | one cycle | +216.6 ps at SS, extracted, propagated clock | R8, `scripts/margin_loop.tcl` | met |
| Power | reported | 59.6 mW on the workload at TT | R8 sign-off | reported |

The requirements' size estimate of about 50,000 placed cells is missed at the
smallest `KEPT_COEFFS` the architecture accepts (6). About 12,300 flops hold
the vector store, the per-QP skip offsets, the fill buffer and the FIFOs,
which the plan makes registers, and hold buffers are the largest kind added
by the flow (8,507 in R5; Size in the plan gives the growth by kind and
unit). Nothing was padded or cut.

The project's own checks on R8's final layout (`scripts/own_checks.sh`) all
pass: the four-state reset check, the scan flush of all eight chains, the
margin loop on the extraction, the floorplan check (8 of 8, with the routed
keep-out and corridor) and the clock report. The abstract check passes in
`make views`.

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memories and clock gates behind wrappers |
| `tb/` | self-checking testbench, own behavioural memory models for local runs, `run_bench.sh` |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases (see its README) |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | synthesis settings and the Tcl stages from floorplan to the final layout |
| `scripts/` | own checks (floorplan and scan, abstract, margin loop, scan flush, four-state reset, clock report, `own_checks.sh`), bad-input probes, the integration trial, layout picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `views/` | hand-off abstract LEF and Liberty models, written by `make views` and held by sign-off |
| `doc/` | plan, interface, design review, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, KLayout's Python module (`$PYTHON_EXE`)
and Python 3.11, and `setarch` (util-linux), under which the Makefile runs
OpenROAD without address randomization. Nothing is installed from a registry.

## Test command

    make ci

This runs `signoff run signoff/skip_engine.toml --only lock,design,bench,mutants,coverage`,
the flow through detailed placement (at eight threads, detailed placement on
one), `signoff run --early` on
the placed database, and `scripts/check_floorplan.py`, which holds the placed
design to the floorplan and scan targets. `tb/run_bench.sh` runs the bench
alone in about two seconds. Every stage is redone only when the content of
its inputs changes.

Outside CI:

| Command | What it builds or runs |
|---|---|
| `make final` | clock tree, clock repair, global and detailed route, two ECO rounds and VT swaps on the extracted layout, fill, `final.odb`, `final.v`, `final.gds` |
| `make views` | the hand-off views in `build/flow/views/`: LEF, Liberty at SS, TT and FF (one session a corner), SPEF, SDC, netlist, GDS |
| `make signoff` | all of the above from a clean checkout, then the whole `signoff` run and `scripts/own_checks.sh` (`RECORD=1` records the figures) |
| `make own-checks` | the project's own checks on the final layout |
| `make views-commit` | copies the built LEF and Liberty models to `views/` |
| `make integration` | four copies of the committed abstract at a stand-in top level, with a monitor stand-in over each keep-out wired through the corridor and fed from the top grid (runs I1, I2), and a clock tree to the copies with port registers on one copy, routed and extracted (run F1) |
| `make flat-timing` | after `make integration`: the copies timed flat and alone, endpoint by endpoint, and the ports flat against the views, at SS and FF (`LAYOUT=` names the build folder of the final layout; run F1) |

The project's own checks, each seen to fail on a bad input and failing when
it cannot run: the four-state reset simulation (`scripts/xcheck.sh`), the
scan flush of the final netlist through all eight chains
(`scripts/scan_flush.sh`), the margin loop (`scripts/margin_loop.tcl`), the
floorplan, keep-out, monitor corridor, pin, macro, chain, layer and SLVT
targets (`scripts/check_floorplan.py`, on the final database too), the
abstract against the final layout (`scripts/check_abstract.py`, in `make
views`) and the clock
report (`scripts/clock_report.tcl`: insertion delay, spread, memory clocks
within 30 ps, port registers within 5% of the period; it fails on run C1's
database, where bank 1 stood at -32.9 ps).

## Closed and open

Figures from run R8 (commit `b3a2783`), repeated by run R9 (commit
`b5bc138`, the release commit).

Closed: release 1.1, signed off by one `make signoff RECORD=1 THREADS=8`
from an empty build folder at its commit (run R9): every check of the
`signoff` command (SIGNOFF PASS, pending list empty), among them the
function on RTL, synthesised and final netlists, RTL to layout, setup and
hold in both modes at SS, TT and FF, slew and capacitance, clock slew at TT,
port skew, static IR drop, DRC, LVS, routing, the grid, the outline goal and
the rebuilt views; the project's own checks (reset, scan flush, margin loop,
floorplan with the corridor, memory clocks) and the abstract check; the
router's own count at zero in the detailed route and both ECO rounds; the
four-copy integration trial with every monitor net routed and every stand-in
fed (run I3, committed abstract); the ECO's incremental route (run E1); the
views' input driving cells (run V1). Release 1.0 (R6) stays signed off and
buildable from its commit.

Open or weak, none of them judged by sign-off:
- hold at FF has 1.05 ps of margin beyond the 10 ps uncertainty in release
  1.1. Timed flat in four copies (run F1, on the release 1.1 flow's layout),
  no endpoint inside a copy lost more than 0.01 ps, so release 1.2's flow
  keeps 5 ps, the plan's floor.
- the Liberty views are written without OCV (`write_timing_model` ignores
  `set_timing_derate`), so they are optimistic at the ports: in F1 flat
  timing was up to 33 ps worse in hold at FF on the inputs and 45 ps on the
  outputs. The top level must derate the view's cell and time the ports flat
  (Integration notes, Clock and timing). The views are not yet corrected.
- the monitor's pins and current are not given in the requirements. The
  trial assumes eight signal pins and a supply pair on M4 and 0.2 mA a rail
  (Integration notes, Monitor pins and supply). Coupling between top wires
  in the corridor and block wires two tracks away was not extracted.
- release 1.2 is open: the fixed restitch has not been run, R11's hold of
  2.5 ps misses the block's 5 ps margin after the last ECO round's own
  reroute (a third round or a larger round-2 margin is next), and the
  views have to be made to carry OCV or the margin it needs.
- release 1.1's ECO drops the clock nets' non-default rule, so a clock net
  that it rips up is redrawn at default spacing: in R8, 4 of the 183 rule
  nets, the clock gate outputs of `u_desc.g_slot[0].g_vector[14]` and
  `u_desc.g_slot[1].g_vector[6]` and the tree nets below them
  (`scripts/clock_rule_wires.py`). Sign-off's timing and clock slew pass with
  them as they are.
- repeatability: release 1.1's clock tree and clock repair stages did not
  repeat even in one checkout at more than one thread (run D2). Since commit
  `2b5facd` the stages run from a fixed scratch folder with a fixed
  environment, and detailed placement, the clock tree and clock repair on
  one thread; four checkouts then gave equal clock tree databases. The later
  stages keep `THREADS` and were not shown to repeat across checkouts.
- size: 70,143 placed cells against the requirements' estimate of about
  50,000.
- the memories have a typical timing view only, so every slack through
  them is an estimate.
