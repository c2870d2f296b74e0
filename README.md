# skip_engine: early-skip decision engine

`skip_engine` decides HEVC skip for every 8x8 coding unit of a CTU row ahead
of motion search, in one of the four encoder cores of a game-streaming
encoder. For each 4x4 block it picks a candidate vector from the left and above
contexts, reads the prediction from a 128x128 reference window in eight SRAM
banks, transforms and quantizes the residual, estimates its rate, and
accumulates energy minus lambda times rate into the 8x8 margin. It is flat on
ASAP7 at 1.0667 GHz (937.5 ps) at SS, with ten SRAM macros, and is hardened
once and placed four times.

**Status: not signed off.** The first full pass (run R1, commit `51f6e7d`)
reached a routed layout and a GDS, and the first whole `signoff` run on it
ended **SIGNOFF FAIL**: 22 checks passed, among them DRC, LVS, routing,
static IR drop (1.15%), power, equivalence of the synthesised and final
netlists, and the gate-level bench on both; rtl, structure, slack, clocks,
electrical and record failed (see below and `signoff/pending`). The figures
below come from R1 unless a row names another run. The second pass (run R2,
commit `abe6bcf`) with the clock balancing and scan order of run C2 reached
global routing (setup -1.7 ps on one endpoint, hold +4.8 ps, no overflow,
port registers within 26.3 ps, memories within 13.8 ps) and was stopped in
detailed routing when the RTL changed for the rtl check. The third pass
(run R3, the current RTL, commit `bd17ad6`) reached global routing: setup
+3.0 ps, hold +5.0 ps, no overflow, memories within 14.4 ps and port
registers within 35.2 ps of the mean, with 1,218 hold buffers (12,056 in
R1); its detailed routing, ECO and sign-off are the next work.

RTL freeze: the RTL was frozen at commit `0988112`, with the outline that
54% starting utilization gave: die 234.468 x 180.360 um, 42,288.6 um2 (core
230.148 x 176.040 um), which does not grow. One change followed, for a
failing check: R1's `rtl` check could not pair the registers of unpacked
arrays, which synthesis names by a flat index, so seven register arrays in
four modules are now declared packed (commit `bd17ad6`; see
runs/index.rst). On that RTL the `rtl` and `equiv` checks pass on
a synthesised netlist (7 of 7 and 6 of 6), and design, bench, coverage and
mutants pass; the change was not proved equal to the old RTL by a tool, and
no layout of it has been routed yet. Synthesis gives 58,860 cells (58,501
before); `make ci` on a clean clone of it (run P5) places 60,903 cells at
11.2% SLVT with WNS +3.9 ps, TNS 0 and hold +11.9 ps, and passes the
floorplan check 7 of 7. Later RTL changes need a
reason from a report, a review or a failing test.

![Final layout of run R1, flops coloured by unit](doc/figures/layout_r1.png)

*Final layout of run R1 (routed, fill left out). Flops are coloured by unit,
other cells grey, on a black ground; the eight window banks sit in two rows
on the west side with the keep-out (red) between them, and the two context
memories stand on the east edge. Drawn by `scripts/dump_placement.tcl` and
`scripts/layout_picture.py` from `final.odb`.*

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | bit-exact against the reference model | nine bench runs pass on RTL; gatesim passes on the synthesised and final netlists; coverage 100% of lines and branches; mutants 100% caught | R1 sign-off | met |
| RTL to layout | final netlist matches the RTL | R1: equiv (synthesised to final) passes; rtl leaves 1,402 registers unproved, since synthesis named array registers by a flat index. With the arrays packed (`bd17ad6`) rtl passes 7 of 7 on a synthesised netlist | R1 sign-off; trial on `bd17ad6` | open until a layout of `bd17ad6` passes |
| Throughput | at most 384 cycles per CTU | 384 (`row_cycles` 23,093 for 60 CTUs) | R1 sign-off | met |
| Setup, SS, 937.5 ps | slack >= 0, extracted | -12.8 ps, 16 endpoints | R1 sign-off | open (ECO stage added after R1) |
| Hold, FF and TT, both modes | slack >= 0, extracted | -7.7 ps at FF, -0.5 ps at TT, 20 shift paths | R1 sign-off | open (as setup) |
| Slew | Liberty's 320 ps | 22 pins up to 346.5 ps | R1 sign-off | open (as setup) |
| Port registers | within 5% of the period of the mean (sign-off) | 191 over 46.9 ps, worst +56.0 ps; -26.3 to +22.7 ps at global route in R2 | R1 sign-off, R2 | open |
| Memory clocks | within 30 ps of the registers' mean | -39.8 to +6.4 ps at SS (context memory 0 over; -17.7 ps at global route) | R1, `scripts/clock_report.tcl` | open |
| Clock slew at TT | at most 60 ps | 68.5 ps on 15 of 12,271 pins | R1 sign-off | open |
| Scan shift, 100 MHz | eight chains | eight chains of 1,533 to 1,534 flops, flushed on the final netlist; shift-mode setup +5.5 ns | R1, `scripts/scan_flush.sh` | met |
| No unknown control output after reset | four-state run | passes | `scripts/xcheck.sh` (Icarus) | met on RTL |
| Size | about 50,000 placed cells | 58,491 synthesized, 79,960 placed (12,056 hold buffers; 3,704 in R2's repair) at `KEPT_COEFFS` = 6 | R1 | over the estimate, see below |
| SLVT share | at most 32% of cells | 9.9% of 79,960 | R1, `scripts/check_floorplan.py` | met |
| Outline | 1.3:1, 54% starting utilization | 234.468 x 180.360 um die, 54.00% | R1 | met, frozen |
| Keep-out | 20 x 20 um, no cells, no M1 to M4 | no cell and no M1 to M4 shape inside, routed | R1, `scripts/check_floorplan.py` | met |
| Pins | streams west, decisions east | as specified | R1 | met |
| Signal and supply layers | signals M2 to M7, supplies to M9 | routing check passes with top layer M7 and supplies M9 | R1 sign-off | met |
| Static IR drop | 2% per rail | 1.15% (8.1 mV), fed over the block's M9 pins | R1 sign-off | met |
| DRC, LVS | clean | no marker beyond the stock blocks' rules; LVS passes (memories as black boxes) | R1 sign-off | met |
| Power | reported | 60.8 mW on the workload, 41.5 mW of it the memories' Liberty power | R1 sign-off | reported |

The size estimate of 50,000 cells is missed at the smallest `KEPT_COEFFS` the
architecture accepts (6). About 12,300 flops hold the vector store, the
per-QP skip offsets, the fill buffer and the FIFOs, which the plan makes
registers; at six coefficients `KEPT_COEFFS` is the nearest the design can
come.

The project's own checks on R1's final layout (`scripts/own_checks.sh`):
four-state reset check, scan flush of all eight chains, margin loop (24 flops,
+237.1 ps at SS on the final database, placement parasitics), and the floorplan check
(7 of 7, with the routed keep-out) pass; the clock report fails, with context
memory 0 at -39.8 ps and 191 port registers over 46.9 ps.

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

Closed: the function (RTL, synthesised and final netlists), throughput,
equivalence of the synthesised and final netlists, DRC, LVS, routing, static
IR drop, the floorplan and pin targets, the outline (frozen with the RTL).

Open, with the cause of each in `signoff/pending` and runs/:
- rtl: failed on R1 and R2, whose RTL declared register arrays unpacked; the
  packed declarations pass the check on a synthesised netlist, and a layout
  of that RTL is the next pass.
- setup, hold and slew after routing: R1 had no ECO stage; R2 has one.
- port registers' clock skew: fixed by the balancing of run C2 at global
  route; to be shown after routing in R2.
- clock slew at TT (68.5 ps on 15 pins).
- size: 79,960 placed cells in R1 against about 50,000 planned.
- record: `runs/signoff.csv` is written by the first whole run with the ECO
  stage.
- the hand-off views and `make signoff` from a clean checkout have not been
  run yet; they are written and wait for R2's layout.
