R7: monitor corridor
====================

Release 1.0 (run R6) gave the top level no way to wire the monitor over the
keep-out. R7 adds a corridor for the monitor's wires on the frozen outline
and runs the whole flow on it. The RTL, the netlist (R6's synthesis) and
every flow setting are R6's. Three things changed:

- The die is fixed at 234.468 x 180.360 um in ``flow/floorplan.tcl``, and
  the stage stops (FLW-0005) above 55% at the start of placement. The
  outline no longer follows the netlist.
- ``flow/corridor.tcl`` finds the keep-out by its placement blockage and the
  upper window bank whose pins lie over it, and gives the corridor: a strip
  from 0.68 um east of that bank's pin shapes (x 98.024) to the keep-out's
  east edge (x 103.787), from the keep-out's south edge to the north die
  edge, on M7, and the patch where it lies over the keep-out, on M5 to M7.
  The floorplan stage checks the clearance to every bank pin (FLW-0006).
- The grid stage checks the straps over the keep-out and the corridor and the
  via stacks of the pin channel's rails, then makes the corridor's routing
  obstructions, grown by two tracks of each layer (FLW-0050).

``flow/views.tcl`` opens the corridor in the abstract and keeps only the
block's supply shapes in it, and obstructs M1 to M7 to the outline.
``scripts/check_abstract.py`` and ``scripts/check_floorplan.py`` hold the
abstract and the routed layout to the corridor.

Placement and global route
--------------------------

The corridor was judged at placement and global route against R6 before
detailed routing. Both runs used eight threads. The window read classes are
those of run C4 (``scripts/window_path_split.tcl``): class A ends at
``u_window_align.pred`` from any start, class B starts at the window banks.
At placement the clock is ideal, and at global route it is propagated, both
on placement parasitics.

========================== ================== ==================
Stage and figure           R6                 R7
========================== ================== ==================
placement, setup (SS)      +7.49 ps           +8.75 ps
placement, hold            +12.03 ps          +11.83 ps
placement, class A / B     +104.0 / +153.5 ps +96.3 / +154.2 ps
clock repair, setup / hold +9.38 / +7.20 ps   +5.07 / +7.85 ps
global route, setup / hold +27.34 / +12.95 ps +27.09 / +13.00 ps
global route, class A / B  +67.5 / +96.1 ps   +66.5 / +110.6 ps
global route overflow      0                  0
global route wire length   565,791 um         568,150 um
design area after repair   23,187 um2         23,099 um2
========================== ================== ==================

The corridor costs no measurable slack. M7 carries 0.39% of its capacity at
global route (2,676 of 683,873), so the 90 tracks that the strip takes are
not missed, and the pin channel keeps all its layers. Wire length grows by
0.4%.

Checks seen failing
-------------------

Each new check was seen to fail on a bad input before the run:

- With the strip's west edge taken from the bank's outline (x 98.0) in
  place of its pin shapes, the floorplan stage stopped: "A window bank pin
  lies 0.656 um from the monitor corridor, under 0.68 um" (FLW-0006).
- With the corridor's obstructions made ahead of ``pdngen``, the grid stage
  stopped (FLW-0050): 2 in place of 3 M5 straps of each net across the
  keep-out, no M6 strap across it, and no M7 strap along the strip.
- ``scripts/probe_corridor_wire.py`` puts one M7 wire into the strip. The
  floorplan check then fails: "block wires in the corridor:
  ['probe_wire_in_corridor on M7']".
- The abstract check fails on release 1.0's abstract against R6's layout
  (the corridor 0 to 2% open on M5 to M7, with obstructions that cover no
  block shape), and on an abstract written by the new views script from R6's
  layout, whose signal wires in the corridor (42 on M5, 119 on M6, 6 on M7)
  lie outside it.
