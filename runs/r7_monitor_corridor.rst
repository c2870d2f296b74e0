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

Detailed route and ECO
----------------------

The detailed route ended at 0 violations in 1 h 9 min (R6: 2 h 3 min) after
the same sequence of iterations (22,882, 2,877, then 72, 10, 10, 0; R6
22,459, 2,936, 1,906, 60, 10, 10, 0).

On the extraction of the routed layout, setup read +27.6 ps and hold -9.7 ps
(``scan_en`` free), against +7.9 and -3.0 ps for R6. Flavour swaps (26
slower cells) took hold to -2.2 ps, on the scan input of
``u_desc.g_slot[0].g_vector[10].stored[51]``, whose capture clock comes 89 ps
after its launch clock. The swaps cannot go further there, because the path's
flop and its four hold buffers are already RVT, the slowest flavour. Six clock
pins of two leaf nets in ``u_desc`` read up to 57.8 ps of slew at TT (the
flow's target is 54, sign-off's limit 60), and the first context memory's
clock came 28.1 ps early at SS (target 25, limit 30).

Release 1.0's ECO would have stopped at the swaps, since its buffer repair
could not be routed. Run E1 found why: on reading the routed database back,
the router applies the clock nets' doubled spacing to pin-side shapes that
it had drawn at default spacing, and finds 788 markers with nothing changed.
The ECO now drops the rule on every net before its route. With that, the
buffer repair (two clock slew buffers, one delay buffer ahead of the context
memory's clock, 21 hold buffers, 50 changed nets and 199 neighbours' nets
freed) routed to 0 violations in 4 iterations and 20 minutes:

::

  Clock nets whose non-default rule was dropped before the route: 183
  [INFO DRT-0199]   Number of violations = 988.
  [INFO DRT-0199]   Number of violations = 56.
  [INFO DRT-0199]   Number of violations = 38.
  [INFO DRT-0199]   Number of violations = 0.
  ECO router, changed nets: 0 violations

On the ECO's own extraction, hold then read -8.9 ps, and -2.5 ps after three
more swaps, on ``u_desc.g_slot[1].g_vector[7].stored[26]``, one of the five
pins that the new clock slew buffer drives. The repair had timed that buffer
on estimated wires. The ECO therefore runs a second round on the first
round's extraction (stage ``5_4_eco``), and the flavour swaps follow it.

The second round found the same -2.5 ps, inserted hold buffers on it (8
changed nets, 36 neighbours' nets freed) and routed to 0 violations in 4
iterations (192, 3, 1, 0). On its extraction hold read +1.0 ps and setup
+31.7 ps, which left the VT-swap stage nothing to do. A first try of this
stage structure ran the first round twice as the second, because make passed
a target's exported ``ECO_ROUND`` on to its prerequisites. That run was
stopped, and the second round now has its own script
(``flow/eco_second.tcl``).

Sign-off
--------

``make signoff RECORD=1 THREADS=8`` on the final layout, with the views
built from it committed first, gives SIGNOFF PASS with 29 groups passing,
and the project's own checks pass (runs/r7_signoff.txt). The run before it on
the first round's layout failed only on hold (-2.07 ps at FF, in function
and shift mode, on the endpoint above) and on the views, which were still
release 1.0's.

================================ ===================== =====================
Figure                           R6 (release 1.0)      R7
================================ ===================== =====================
setup, SS                        +8.4 ps               +32.5 ps
hold, FF / SS / TT               +0.02 / +5.7 / +10.9  +1.0 / +5.6 / +4.2 ps
global route overflow            0                     0
window read class A / B, GRT     +67.5 / +96.1 ps      +66.5 / +110.6 ps
wire length                      457,565 um            459,843 um
M5 / M6 / M7 wire                26,888 / 53,858 /     28,381 / 53,269 /
                                 1,360 um              1,770 um
router's final count             0                     0 (both ECO rounds 0)
detailed route time              2 h 3 min             1 h 9 min
placed cells                     71,240                70,071
cell area                        10,618.6 um2          10,532.2 um2
utilization, final               57.2%                 57.0%
static drop, VDD / VSS           1.45% / 1.34%         1.06% / 0.93%
clock slew, TT                   50.5 ps               43.6 ps
clock skew / port skew, SS       158.4 / 28.9 ps       94.2 / 31.4 ps
clock latency, SS / FF           450.6 / 275.3 ps      461.3 / 275.3 ps
power, workload at TT            59.72 mW              59.61 mW
margin loop, SS                  +225.3 ps             +218.4 ps
memory clocks, SS                -19.9 to +17.0 ps     -12.4 to +9.4 ps
================================ ===================== =====================

The corridor cost the window read class nothing at global route, and the
block's final timing is better than R6's, mostly because the tighter tree
of this run (spread 94 ps against 158 ps at SS) left more setup slack. No
single cause was separated. The static drop fell with the same grid. The
monitor is fed from the top grid, so its current is not in these figures.

``make integration`` on R7's abstract (``ABSTRACT`` pointed at the built
view) passes: four copies on track, every stand-in supply pin joined to the
top's M8 straps by its own stack (74, 74, 66 and 28 cuts), 32 monitor nets
routed with 0 overflows and 0 router violations in 47 s, no monitor wire
over a copy outside the corridor.

The ECO rounds rerouted 2 of the 183 clock nets that carry the tree's
non-default rule, at default spacing, since the rule is dropped before each
route: ``u_desc.g_slot[0].g_vector[14].u_vector_gate.gclk`` and the tree net
below it (``scripts/clock_rule_wires.py`` on ``5_2_detail_route.odb`` and
``final.odb``; on one database against itself it reports 0).

Not run
-------

R7 is not one run from an empty folder. Synthesis is release 1.0's (the
same netlist), the floorplan to the detailed route ran at commit
``987c230``, the first ECO round ran with the rule change before the ECO was
split into rounds (its logic is unchanged by the split, and its database was
kept), and the second round, VT swaps, finish, views and sign-off ran at the
commit that records this run. The release run, one ``make signoff`` on an
empty build folder at the release commit, is still to be made. The corridor
was not timed flat inside a top level, and the coupling between top and
block wires in it was not extracted.
