# skip_engine: early-skip decision engine

`skip_engine` decides HEVC skip for every 8x8 coding unit of a CTU row ahead
of motion search, in one of the four encoder cores of a game-streaming
encoder. For each 4x4 block it picks a candidate vector from the left and above
contexts, reads the prediction from a 128x128 reference window in eight SRAM
banks, transforms and quantizes the residual, estimates its rate, and
accumulates energy minus lambda times rate into the 8x8 margin. It is flat on
ASAP7 at 1.0667 GHz (937.5 ps) at SS, with ten SRAM macros, and is hardened
once and placed four times.

**Status: not signed off.** The figures below come from run R3 (RTL of
commit `bd17ad6`, flow through detailed routing as of commit `18cb072`),
unless a row names another run. R3 was routed clean (0 router violations,
0 antenna violations), but its ECO stage stopped in rerouting (the router
found a pin without an access point, DRT-1231, past the stage's retries)
and wrote no database. So the whole `signoff` run was made on R3's layout
without the ECO (fill and GDS added in a scratch folder, not recorded; see
runs/r3_third_pass.rst and runs/r3_signoff.txt): **SIGNOFF FAIL**, 23
groups passed, among them structure, equivalence, gate-level simulation,
DRC, LVS, routing and the port skew that failed in R1; failed: ir (VSS
2.51% against 2%, one rail without via stacks), clocks (clock slew 69.9 ps
at TT on 2 pins) and rtl (only two stale pending rows, now removed); open
on the pending list: slack (setup -37.8 ps, hold -8.0 ps), electrical (27
slew pins) and record. The ECO's repair had fixed setup, hold, slew and
clock slew on the same extraction before its router stopped. The ECO stage
now frees the nets that such a stop names and those of a moved cell's
neighbours (commit `58d3a0f`), which has not yet been through a route. Run R4, with the
mended power grid (commit `0580c94`), reached global routing: setup
+3.5 ps, hold +5.0 ps, no overflow, port registers within 25.9 ps and
memories within 12.9 ps of the mean. The first full pass (run R1, commit
`51f6e7d`) is described in runs/.

RTL freeze: the RTL was frozen at commit `0988112`, with the outline that
54% starting utilization gave: die 234.468 x 180.360 um, 42,288.6 um2 (core
230.148 x 176.040 um), which does not grow. One change followed, for a
failing check: R1's `rtl` check could not pair the registers of unpacked
arrays, which synthesis names by a flat index, so seven register arrays in
four modules are now declared packed (commit `bd17ad6`; see
runs/index.rst). On that RTL the `rtl` and `equiv` checks pass on
a synthesised netlist (7 of 7 and 6 of 6), and design, bench, coverage and
mutants pass; the change was not proved equal to the old RTL by a tool.
Run R3 routed it, and the `rtl` check passes on that layout. Synthesis gives
58,860 cells (58,501 before; the sign-off run counts 58,850); `make ci` on a clean clone of it (run P5) places 60,903 cells at
11.2% SLVT with WNS +3.9 ps, TNS 0 and hold +11.9 ps, and passes the
floorplan check 7 of 7. Later RTL changes need a
reason from a report, a review or a failing test.

![Layout of run R3 without its ECO, flops coloured by unit](doc/figures/layout_r3.png)

*Layout of run R3, routed, before the ECO (fill left out). Flops are
coloured by unit, other cells grey, on a black ground; the eight window
banks sit in two rows on the west side with the keep-out (red) between
them, and the two context memories stand on the east edge. Most logic
stands west of the middle. Drawn by `scripts/dump_placement.tcl` and
`scripts/layout_picture.py` from the final database of the sign-off run
above. R1's picture is `doc/figures/layout_r1.png`.*

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | bit-exact against the reference model | nine bench runs pass on RTL; gatesim 18 of 18 on the synthesised and final netlists; coverage 100% of lines and branches; mutants 100% caught | R3 sign-off | met |
| RTL to layout | final netlist matches the RTL | rtl (7 proofs) and equiv (6 of 6) pass; 10 of 37,878 compare points rest on random cycles | R3 sign-off | met |
| Throughput | at most 384 cycles per CTU | 384 (`row_cycles` 23,093 for 60 CTUs) | R3 sign-off | met |
| Setup, SS, 937.5 ps | slack >= 0, extracted | -37.8 ps, 56 endpoints, without the ECO; +5.8 ps after the ECO's repair, before its rerouting | R3 sign-off; R3 ECO log | open |
| Hold, all corners, both modes | slack >= 0, extracted | -8.0 ps at FF (72 endpoints), -2.0 ps at SS (one `scan_in` path), without the ECO; +3.0 ps after the ECO's repair | R3 sign-off; R3 ECO log | open |
| Slew | Liberty's 320 ps | 27 pins up to 390.1 ps without the ECO; none after its repair | R3 sign-off; R3 ECO log | open |
| Port registers | within 5% of the period of the mean (sign-off) | port skew 32.8 ps (limit 46.9) | R3 sign-off | met |
| Memory clocks | within 30 ps of the registers' mean | -15.0 to +14.4 ps at SS on the extracted wires | R3, `scripts/clock_report.tcl` | met |
| Clock slew at TT | at most 60 ps | 69.9 ps on 2 of 12,271 register clock pins; two memory clock pins read 85.2 and 55.0 ps in the ECO stage | R3 sign-off; R3 ECO log | open |
| Scan shift, 100 MHz | eight chains | eight chains of 1,533 to 1,534 flops, flushed on the final netlist; shift-mode setup +5.5 ns | R3, `scripts/scan_flush.sh` | met |
| No unknown control output after reset | four-state run | passes | `scripts/xcheck.sh` (Icarus) | met on RTL |
| Size | about 50,000 placed cells | 58,850 synthesized, 72,332 placed at `KEPT_COEFFS` = 6 | R3 sign-off | over the estimate, see below |
| SLVT share | at most 32% of cells | 10.4% of 72,332 | R3, `scripts/check_floorplan.py` | met |
| Outline | 1.3:1, 54% starting utilization | 234.468 x 180.360 um die, 54.0% | R3 | met, frozen |
| Keep-out | 20 x 20 um, no cells, no M1 to M4 | no cell and no M1 to M4 shape inside, routed | R3, `scripts/check_floorplan.py` | met |
| Pins | streams west, decisions east | as specified | R3 | met |
| Signal and supply layers | signals M2 to M7, supplies to M9 | routing check passes with top layer M7 and supplies M9 | R3 sign-off | met |
| Static IR drop | 2% per rail | VDD 1.16%, VSS 2.51% (17.6 mV on one rail at y = 86.4 um that had no via stack to the straps over 43.2 um; the grid is mended in commit `0580c94`, not yet measured); R1 read 1.15% | R3 sign-off | open |
| DRC, LVS | clean | no marker beyond the stock blocks' rules; LVS passes (memories as black boxes) | R3 sign-off | met |
| Power | reported | 60.8 mW on the workload, 41.5 mW of it the memories' Liberty power | R3 sign-off | reported |

The size estimate of 50,000 cells is missed at the smallest `KEPT_COEFFS` the
architecture accepts (6). About 12,300 flops hold the vector store, the
per-QP skip offsets, the fill buffer and the FIFOs, which the plan makes
registers; at six coefficients `KEPT_COEFFS` is the nearest the design can
come.

The project's own checks on R3's layout without its ECO
(`scripts/own_checks.sh`): four-state reset check, scan flush of all eight
chains, margin loop, the floorplan check (7 of 7, with the routed keep-out)
and the clock report (memories within 30 ps, port registers within
46.875 ps of the mean at both corners) pass.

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

Closed, on R3's layout without its ECO: the function (RTL, synthesised and
final netlists), RTL to layout (rtl and equiv), throughput, structure, DRC,
LVS, routing, the port registers' clock skew, the memory clocks, the
floorplan, pin and layer targets, the outline (frozen with the RTL).

Open, with the cause of each in `signoff/pending` and runs/:
- the ECO stage on the routed layout: its repair fixed setup, hold, slew
  and clock slew, but its router stopped (DRT-1231) and the database was
  not written; the stage now frees more nets before and after such a stop,
  untried. Until a pass gets through it, setup (-37.8 ps), hold (-8.0 ps),
  slew (27 pins) and clock slew at TT (2 pins) stay open.
- static IR drop on VSS: 2.51% on one rail that lacked via stacks to the M5
  straps, because the memory grid's halo ended on it; the halo is now
  2.1 um (commit `0580c94`), which gives the rail its via stacks in the grid
  stage, and the drop waits for a new pass.
- size: 72,332 placed cells against about 50,000 planned.
- record: `runs/signoff.csv` is written by the first whole run of a layout
  that has been through the ECO stage.
- the hand-off views (`make views`, run in part on R1's layout: the typical
  session wrote all its views) and `make signoff` from a clean checkout have
  not been run in full.
