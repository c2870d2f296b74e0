# skip_engine: early-skip decision engine

`skip_engine` decides HEVC skip for every 8x8 coding unit of a CTU row ahead
of motion search, in one of the four encoder cores of a game-streaming
encoder. For each 4x4 block it picks a candidate vector from the left and above
contexts, reads the prediction from a 128x128 reference window in eight SRAM
banks, transforms and quantizes the residual, estimates its rate, and
accumulates energy minus lambda times rate into the 8x8 margin. It is flat on
ASAP7 at 1.0667 GHz (937.5 ps) at SS, with ten SRAM macros, and is hardened
once and placed four times.

**Status: release 1.1.1 is signed off. Its layout is run R12: `make final
views THREADS=8` from an empty build folder in a clean clone at commit
`08765c1`, the views committed at `c00de16`, and `make signoff RECORD=1
THREADS=8` on that layout, which gives SIGNOFF PASS (29 groups, pending list
empty). The project's own checks pass on it at commit `21b10f0`, whose
floorplan check follows the hold cells on the scan chains.** The figures in
the tables below come from R12 (runs/r12_descriptor_scan_fix.rst,
runs/r12_signoff.txt). Commits after `c00de16` change the documents, the run
records and the project's own scripts for the floorplan check, the cell
count and the integration trial's clock, not the RTL, flow or constraints,
so every stage at the head has R12's inputs. Run R13 rebuilt that layout
from an empty build folder on another machine (`make final views THREADS=8`
at `ff5a72c`): its views are byte for byte the committed ones, and `make
signoff RECORD=1 THREADS=8` at `c62f3fb`, whose bench also judges
`scan_out`, gives SIGNOFF PASS with R12's figures unchanged
(runs/r13_scan_out_check.rst, runs/r13_signoff.txt).

Release 1.1.1 mends two RTL defects of release 1.1. A CTU other than the
first of its row that is sent with fewer than 16 vector beats no longer
stalls the engine (the missing vectors are undefined, as the Interface says,
Descriptor stream), and the RTL's assertions are off from a shift until a
reset has acted. The bench has a run for each (`short_vectors`,
`scan_shift`), which fails on release 1.1's RTL. The layout comes from the
flow prepared for release 1.2: hold repair with the RVT hold cells, the
scan chains restitched depth first along the clock tree, the constraints
sourced after the parasitics, 5 ps of hold kept at FF for the top level's
clock, and stages run from a fixed scratch folder. Against release 1.1 (run
R8) it has 3,174 hold buffers in place of 7,971 (release 1.1's flow
rebuilt, run R10), 65,373 placed cells in place of 70,143, 59.2 mW in place
of 59.6, hold at FF of +5.12 ps in place of +1.05, and setup at SS of
+20.6 ps in place of +27.3. The abstract LEF is unchanged, and the
four-copy integration trial passes on it. Timed flat in four copies, every
endpoint inside a copy equals the block alone within 0.01 ps (run F2).
Release notes: doc/release.rst.

Release 1.2 (doc/release.rst) stays open: no single `make signoff RECORD=1`
from an empty build folder at a release commit has been made of it, and the
views still lack OCV at the ports (runs F1 and F2). Release 1.1 (run R9, commit
`b5bc138`) and release 1.0 (run R6, commit `7ebbf08`) stay buildable from
their commits.

Release 1.1 added a corridor for the monitor's wires on release 1.0's
outline. The die is fixed at the frozen outline. A corridor runs
from the keep-out to the north edge over the upper east window bank, on M7
along the strip and M5 to M7 over the keep-out, so that the top level can
wire the thermal and process monitor (Integration notes, Monitor corridor).
The ECO drops the clock nets' non-default rule on the nets whose wires it
keeps, which the router otherwise reads back as 788 spacing markers on an
untouched layout (run E1), and repairs in two rounds. The timing views carry
no input driving cell, which had made the inputs' hold look up to 11.5 ps
better at FF than it is (run V1). OpenROAD runs without address
randomization, since one of its steps breaks ties by address (run D1).
`make integration` on the committed abstract routes every monitor net of
four copies with 0 overflows and 0 router violations and feeds every monitor
stand-in from the top grid (runs I3 and R12).

RTL freeze: the RTL was frozen at commit `0988112`, with the outline that
54% starting utilization gave: die 234.468 x 180.360 um, 42,288.6 um2 (core
230.148 x 176.040 um), which does not grow. Two changes followed, each for a
failing check or test. R1's `rtl` check could not pair the registers of
unpacked arrays, which synthesis names by a flat index, so seven register
arrays in four modules are declared packed (commit `bd17ad6`; see
runs/index.rst). The descriptor port's vector run and the assertion enable
were mended for the two bench runs above (commit `08765c1`). On that RTL
the `rtl` (7 of 7) and `equiv` (6 of 6) checks pass on R12's layout, and
design, bench (11 runs), gatesim (22 of 22), coverage (100% of lines and
branches) and mutants (30 of 30, 20 of 20 in control logic) pass.
Synthesis gives 58,790 cells. Later RTL changes need a reason from a
report, a review or a failing test.

![Layout of release 1.1.1 (run R12), flops coloured by unit](doc/figures/layout_r12.png)

*Layout of release 1.1.1 (run R12), final database. Flops are coloured by
unit, other cells grey, on a black ground. The eight window banks sit in two
rows on the west side with the keep-out (red) between them, and the two
context memories stand on the east edge. The monitor corridor (blue) runs
from the keep-out over the upper east bank to the north edge, drawn as the
block's routing obstructions, which reach two tracks past the corridor.
Drawn by `scripts/dump_placement.tcl` and `scripts/layout_picture.py` from
R12's final database. Earlier runs' pictures are in `doc/figures/`.*

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | bit-exact against the reference model | eleven bench runs pass on RTL, among them `short_vectors` and `scan_shift`; gatesim 22 of 22 on the synthesised and final netlists; coverage 100% of lines and branches; mutants 30 of 30 and 20 of 20 in control logic; the `scan_shift` run also judges `scan_out` (low in the RTL and the synthesised netlist, each chain followed at its length in the final netlist) | R12 sign-off; R13 sign-off for the `scan_out` check | met |
| RTL to layout | final netlist matches the RTL | rtl (7 of 7) and equiv (6 of 6) pass | R12 sign-off | met |
| Throughput | at most 384 cycles per CTU | 384 (`row_cycles` 23,093 for 60 CTUs) | R12 sign-off | met |
| Setup, SS, 937.5 ps | slack >= 0, extracted | +20.6 ps (release 1.1: +27.3 ps); shift mode +5.5 ns | R12 sign-off | met |
| Hold, all corners, both modes | slack >= 0, extracted, 10 ps uncertainty | +5.12 ps at FF (release 1.1: +1.05 ps), +26.6 ps at SS, +17.9 ps at TT | R12 sign-off | met, with the block's 5 ps margin (Hold margin in the plan) |
| Slew, capacitance | Liberty's 320 ps and limits | no pin over (worst 282 ps at SS) | R12 sign-off | met |
| Port registers | within 5% of the period of the mean (sign-off) | port skew 25.0 ps at SS (limit 46.9) | R12 sign-off | met |
| Memory clocks | within 30 ps of the registers' mean | -20.0 to +18.5 ps at SS, -6.9 to +16.5 ps at FF; port registers -25.0 to +23.1 ps | R12, `scripts/clock_report.tcl` | met |
| Clock slew at TT | at most 60 ps | 50.3 ps worst (release 1.1: 53.1 ps) | R12 sign-off | met |
| Scan shift, 100 MHz | eight chains | eight chains of 1,533 to 1,534 flops, flushed on the final netlist | R12, `scripts/scan_flush.sh` | met |
| No unknown control output after reset | four-state run | passes | `scripts/xcheck.sh` (Icarus) | met on RTL |
| Size | about 50,000 placed cells | 58,790 synthesized, 65,373 placed at `KEPT_COEFFS` = 6 (release 1.1: 70,143); the plan's estimate for this design is about 72,500 (Size in the plan), made before the hold cells | R12 sign-off, `flow/finish.tcl` | over the requirements' estimate |
| SLVT share | at most 32% of cells | 5.9% of 65,373 | R12, `scripts/check_floorplan.py` | met |
| Outline | 1.3:1, 54% starting utilization; die at most 42,289 um2 | 234.468 x 180.360 um die (42,288.6 um2), fixed in the floorplan, 54.05% | R12 sign-off (goals) | met, frozen |
| Keep-out | 20 x 20 um, no cells, no M1 to M4 | no cell and no M1 to M4 shape inside, routed | R12, `scripts/check_floorplan.py` | met |
| Monitor wiring | the top level can wire the monitor over each copy's keep-out | corridor on M7 (M5 to M7 over the keep-out), no block wire within two tracks of it; four copies' 32 monitor nets routed with 0 overflows and 0 router violations, each stand-in fed from the top grid by its own via stack | R12, `scripts/check_floorplan.py`; `make integration` on the committed abstract | met in the trial; the monitor's pins and current are assumed |
| Pins | streams west, decisions east | as specified | R12 | met |
| Signal and supply layers | signals M2 to M7, supplies to M9 | routing check passes with top layer M7 and supplies M9 | R12 sign-off | met |
| Static IR drop | 2% per rail | VDD 1.11%, VSS 0.93% (the monitor's current is not in the block's grid) | R12 sign-off | met |
| DRC, LVS | clean | detailed route and both ECO routes end at 0 router violations (the router's own full count); sign-off's DRC passes (92 of 456 windows; 48,443 markers under 17 rules that stock blocks break too, not judged); LVS passes (memories as black boxes) | R12 | met |
| Margin loop | one cycle | +122.7 ps at SS, extracted, propagated clock (release 1.1: +216.6 ps) | R12, `scripts/margin_loop.tcl` | met |
| Power | reported | 59.2 mW on the workload at TT (release 1.1: 59.6 mW) | R12 sign-off | reported |

The requirements' size estimate of about 50,000 placed cells is missed at the
smallest `KEPT_COEFFS` the architecture accepts (6). About 12,300 flops hold
the vector store, the per-QP skip offsets, the fill buffer and the FIFOs,
which the plan makes registers. Hold buffers are the largest kind that the
flow adds (3,174 in R12, 8,507 in R5; Size in the plan gives the growth by
kind and unit for R5), followed by the placement's and the clock tree's
buffers. Nothing was padded or cut.

The project's own checks on R12's final layout (`scripts/own_checks.sh`, at
commit `21b10f0`) all pass: the four-state reset check, the scan flush of all
eight chains, the margin loop on the extraction, the floorplan check (8 of
8, with the routed keep-out and corridor) and the clock report. Inside R12's
`make signoff` at `c00de16` the floorplan check failed, since it did not yet
follow the hold cells that stand on every chain's first step; that was the
check's fault, and the scan flush passed all chains in the same run. The
abstract check passes in `make views`.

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

Figures from run R12 (layout of commit `08765c1`, views and sign-off at
`c00de16`, own checks at `21b10f0`), repeated unchanged by run R13 (layout
of `ff5a72c`, sign-off and own checks at `c62f3fb`).

Closed: release 1.1.1, signed off on R12's layout: every check of the
`signoff` command (SIGNOFF PASS, pending list empty), among them the
function on RTL, synthesised and final netlists with the two new bench runs,
RTL to layout, setup and hold in both modes at SS, TT and FF, slew and
capacitance, clock slew at TT, port skew, static IR drop, DRC, LVS,
routing, the grid, the outline goal and the rebuilt views; the project's own
checks (reset, scan flush, margin loop, floorplan with the corridor, memory
clocks) and the abstract check; the router's own count at zero in the
detailed route and both ECO rounds; hold at FF at the block's 5 ps margin;
the four-copy integration trial with every monitor net routed and every
stand-in fed, on the committed abstract. The two RTL defects of release 1.1
(a short vector run that stalled the row, and assertions that fired in a
shift) are mended and each has a bench run that fails on release 1.1's RTL.
The `scan_shift` run judges `scan_out` (it fails on an RTL with `scan_out`
tied to 1 in bit 0) and passes on the RTL and, in R13's gatesim, on both
netlists. Releases 1.0 (R6) and 1.1 (R9) stay signed off and buildable from their
commits.

Open or weak, none of them judged by sign-off:
- the `scan_shift` run's check of `scan_out` (commit `c62f3fb`) allows
  chains of at most 2,048 flops, a constant of the bench; a layout with a
  longer chain fails the run. Sign-off's `equiv` and `rtl` checks do not
  compare `scan_out`, so this run is the only check of it on the RTL.
- R12 was built by `make final views`, then signed off after its views were
  committed, in the same build folder, and R13 the same way (`make final
  views` at `ff5a72c`, `make signoff` at `c62f3fb`). One `make signoff
  RECORD=1` from an empty build folder at one commit, as releases 1.0 and
  1.1 had, was not made. R13 did show that R12's layout repeats on another
  machine, as far as the views and sign-off figures go.
- the top level was timed only as a stand-in. In the four-copy trial top
  (run F2, on R12's layout) every endpoint inside every copy equals the
  block alone within 0.01 ps in both modes at SS and FF, and the port paths
  timed flat are worse than with the views (next item). The stand-in top has
  no logic and no hold repair of its own, and its registers that capture
  `dec_data` miss hold flat by up to 21.0 ps at FF. Crosstalk was not timed.
- the Liberty views are written without OCV (`write_timing_model` ignores
  `set_timing_derate`), so they are optimistic at the ports: in F1 flat
  timing was up to 33 ps worse in hold at FF on the inputs and 45 ps on the
  outputs, and in F2 on R12's layout up to 20.4 ps in hold at FF and 54.1 ps
  in setup at SS. The top level must derate the view's cell and time the
  ports flat (Integration notes, Clock and timing). The views are not yet
  corrected.
- setup at SS is +20.6 ps, 6.7 ps less than release 1.1's. Placement of the
  mended netlist was already 5.7 ps lower, and why was not looked into.
- release 1.2 stays open (doc/release.rst). R12 meets its figures (hold at
  FF at the 5 ps margin, 3,174 hold buffers against 7,971, fewer placed
  cells, less area and power than release 1.1, setup above +20 ps, router
  count 0, flat run passing), but release 1.2 also asks for one release run
  from an empty build folder at its commit and for views that carry the
  ports' OCV, and neither has been made.
- the monitor's pins and current are not given in the requirements. The
  trial assumes eight signal pins and a supply pair on M4 and 0.2 mA a rail
  (Integration notes, Monitor pins and supply). Coupling between top wires
  in the corridor and block wires two tracks away was not extracted.
- the ECO keeps the clock tree's non-default rule on the clock nets that it
  routes again (2 in R12's first round). Whether the router drew them at the
  rule's spacing cannot be read from the wire paths
  (`scripts/clock_rule_wires.py` finds no layer rule on them).
- repeatability: the stages run from a fixed scratch folder with a fixed
  environment, and detailed placement, the clock tree and clock repair on
  one thread; four checkouts gave equal clock tree databases (run D2). The
  later stages keep `THREADS`; at eight threads R13 repeated R12's views
  byte for byte on another machine, while the final databases were not
  compared directly (R12's is gone). The placed database of `make ci` at six threads gave R12's
  placement slack (+3.04 ps).
- size: 65,373 placed cells against the requirements' estimate of about
  50,000.
- the memories have a typical timing view only, so every slack through
  them is an estimate.
