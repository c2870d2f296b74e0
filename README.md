# skip_engine: early-skip decision engine

`skip_engine` decides HEVC skip for every 8x8 coding unit of a CTU row ahead
of motion search, in one of the four encoder cores of a game-streaming
encoder. For each 4x4 block it picks a candidate vector from the left and above
contexts, reads the prediction from a 128x128 reference window in eight SRAM
banks, transforms and quantizes the residual, estimates its rate, and
accumulates energy minus lambda times rate into the 8x8 margin. It is flat on
ASAP7 at 1.0667 GHz (937.5 ps) at SS, with ten SRAM macros, and is hardened
once and placed four times.

**Status: not signed off.** The design is placed, its clock tree is built
and it is globally routed (run C1); detailed routing, the GDS and the
`signoff` run are still to come. The placement figures below come from commit
`ba125c9` (run P3, `make ci` on a clean clone), the clock and global-route
figures from run C1 on that database. Later commits made the datapath RTL
readable by Icarus without changing its logic (Yosys proves each changed
module equal) and add the clock-tree and routing stages. On the current RTL,
`make ci` on a clean clone (run P4, commit `e9a469f`) gives 58,501
synthesized and 60,524 placed cells, 12.4% SLVT, and WNS +5.2 ps, TNS 0 and
hold +12.0 ps at placement.

![Placement, flops coloured by unit](doc/figures/placement.png)

*Detailed placement (run P3 in runs/). Flops are coloured by unit, other
cells grey, on a black ground; the eight window banks sit in two rows on the west side with the
keep-out (red) between them, and the two context memories stand on the east
edge. Drawn by `scripts/layout_picture.py`.*

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | bit-exact against the reference model | nine bench runs pass | signoff bench | met on RTL |
| Throughput | at most 384 cycles per CTU | 384 (`row_cycles` 23,093 for 60 CTUs) | bench workload | met |
| Setup, SS, 937.5 ps | slack >= 0 after routing | +3.1 ps WNS, 0 TNS at global route, propagated clock | C1 | open (not detail-routed) |
| Hold, FF | slack >= 0, both modes | +5.0 ps at global route, repaired with `scan_en` free | C1 | open (shift mode alone not timed) |
| Clock | memory clocks within 30 ps of the registers' mean, slew at TT within 60 ps | -32.9 to +10.6 ps, 55.2 ps; `rst_q` +46.8 ps off the mean | C1 | open (bank 1 and `rst_q` over) |
| Scan shift, 100 MHz | eight chains | eight chains of 1,533 to 1,534 flops, flushed | P3, `scripts/scan_flush.sh` | met at placement |
| No unknown control output after reset | four-state run | passes | `scripts/xcheck.sh` (Icarus) | met on RTL |
| Margin loop | single-cycle loop, slack at SS | 24 flops, +227 ps, placed | P3, `scripts/margin_loop.tcl` | met at placement |
| Size | about 50,000 placed cells | 58,673 synthesized, 60,733 placed (`KEPT_COEFFS` = 6) | P3 | over the estimate, see below |
| SLVT share | at most 32% of cells | 12.0% | P3 | met at placement |
| Outline | 1.3:1, 54% starting utilization | 234.468 x 180.360 um die, 54.04% | P3 | met |
| Keep-out | 20 x 20 um, no cells, no M1 to M4 | placement blockage and M1 to M4 routing blockage | P3 | cells checked; wires not routed yet |
| Pins | streams west, decisions east | as specified, checked | P3 | met |
| Static IR drop | 2% per rail | not run | | open |
| DRC, LVS | clean | not run | | open |

The size estimate of 50,000 cells is missed at the smallest `KEPT_COEFFS` the
architecture accepts (6). About 12,300 flops hold the vector store, the
per-QP skip offsets, the fill buffer and the FIFOs, which the plan makes
registers; at six coefficients `KEPT_COEFFS` is the nearest the design can
come.

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memories and clock gates behind wrappers |
| `tb/` | self-checking testbench, own behavioural memory models for local runs, `run_bench.sh` |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases (see its README) |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | synthesis settings and the Tcl stages from floorplan to the final layout |
| `scripts/` | floorplan and scan check, margin loop, scan flush, four-state reset check, layout picture |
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
alone in about two seconds. `make place` rebuilds the placed database from
committed files; every stage is redone only when the content of its inputs
changes.

## Closed and open

Closed: the function on RTL (nine bench runs, coverage, mutants with no
survivor in the last draw), throughput, the floorplan and scan targets at
placement, the SLVT share, the margin loop, the four-state reset check and
the scan flush. Open: detailed routing, the GDS, the whole `signoff` run in
both modes and at every corner, hold in shift mode on its own, the two clock
figures over 30 ps, static IR drop, DRC and LVS, the hand-off views, and RTL
freeze. `make route` and `make final` carry the flow on from `make place`.
