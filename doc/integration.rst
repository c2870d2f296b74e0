Integration notes
=================

``skip_engine`` is one hard block, placed four times unchanged, once beside
each encoder core. This note gives what the top level needs to place, supply,
clock and time it. The ports and their protocol are in the Interface of the
early-skip decision engine.

Placement
---------

The block is a rectangle of 234.468 x 180.360 um (42,288.6 um2), fixed at
RTL freeze. It may be placed as R0 or MY. It is never rotated by 90 degrees,
because the process allows gates and memories in one direction only. MX and
R180 are not allowed either, because a mirror in y cannot put the west pins
(M4) and the east pins (M6) on the platform's tracks at the same time. The M4
tracks lie 0.012 um past multiples of 0.048 um and the M6 tracks 0.016 um
past multiples of 0.064 um, and no origin brings the mirrored pins of both
layers onto them. ``place_macro`` stops with MPL-0005 on such a copy (run I1).

Legal origins
~~~~~~~~~~~~~

Every copy is placed with ``place_macro`` at an origin (the lower left corner
of its outline) that is already legal, so that the tool does not move it. A
legal origin keeps the copy on the site grid, puts every signal pin on a
track of its layer, and lays the copy's supply straps between those of the
top grid. The steps below assume that the top's rows start on a multiple of
the site (0.054 x 0.270 um) and that the top uses the platform's tracks.

=============================== ============== ================== ============
Rule                            x of R0 origin x of MY origin     y of origin
=============================== ============== ================== ============
Site, 0.054 x 0.270 um          0.054 k        0.054 k            0.270 k
Clock pin, M5 tracks of 0.048   0.048 k        0.036 + 0.048 k    --
West pins, M4 tracks of 0.048   --             --                 0.048 k
East pins, M6 tracks of 0.064   --             --                 0.064 k
All of these                    0.432 k        0.324 + 0.432 k    8.64 k
=============================== ============== ================== ============

The clock pin's centre is 145.356 um from the block's west edge, on an M5
track of the block. In an R0 copy it stays on a track for any origin on a
multiple of 0.048 um. In an MY copy it lies 89.112 um from the origin, which
needs the origin 0.036 um past a multiple of 0.048 um.

The supply straps set the coarser step. The block's VSS and VDD straps on M8
and M9 come in pairs (1.6 um wide, 0.4 um apart) every 21.6 um, and in an R0
copy each pair is centred 5.16 um from the origin in x and in y. An MY copy
has its M9 pairs 5.16 um from its east edge (229.308 um from its origin) and
with VDD and VSS in the opposite order. The top grid uses the same widths
and pitch, with its pairs midway between the block's, and joins the block's
straps with V8 vias where its M9 straps cross the block's M8 straps and its
M8 straps pass under the block's M9 straps. A top strap laid on a block strap
is cut around it by pdngen, and since an MY copy reverses the order of the
nets, no one top grid could lie on the straps of both orientations anyway.

With an R0 copy at (x, y), the top's pairs are centred at x + 15.96 um and
y + 15.96 um, give or take multiples of 21.6 um. Copies of one orientation
therefore repeat at 21.6 um in x and 43.2 um in y (the first multiple of
8.64 um that is also one of 21.6 um). An MY copy in
the same row as an R0 copy at x goes at x + 13.284 um plus a multiple of
21.6 um. The exact middle would be at 13.452 um, which is off the MY grid of
0.432 um, so its pairs sit 0.168 um west of the middle with 7 um clear on
each side. In the trial of run I1 the top grid's first VSS straps were at x =
14.96 um and y = 19.28 um, with copies at (21.600, 25.920) and (21.600,
241.920) as R0 and at (294.084, 25.920) and (294.084, 241.920) as MY.

Monitor and keep-out
~~~~~~~~~~~~~~~~~~~~

The chip's thermal and process monitor goes over the block's keep-out, a
20 x 20 um square centred 40% of the width from the block's west edge and
55% of the height from its south edge. The monitor is an instance of its own
that lies wholly inside the copy's outline, so the two instances overlap. We
place it with ``place_macro -allow_overlap``, and ``check_placement``
accepts the overlap. The block has no cells in the keep-out and no wires on
M1 to M4, and its abstract leaves the keep-out open on M1 to M4 and the layers
below them, so the monitor may use M1 to M4 there. M5 to M7 stay obstructed
over it except in the corridor below, and the block's M8 and M9 straps cross
it.

=========== ========================================= ===========================
Orientation Keep-out from the copy's origin (um)      Centre
=========== ========================================= ===========================
R0          x 83.787 to 103.787, y 89.198 to 109.198  40% of width, 55% of height
MY          x 130.681 to 150.681, y 89.198 to 109.198 60% of width, 55% of height
=========== ========================================= ===========================

Monitor corridor
~~~~~~~~~~~~~~~~

The monitor's wires reach it through a corridor that runs from the
keep-out's south edge to the block's north edge, which has no pins. It lies
over the upper east window bank, east of the bank's pin column, and ends at
the keep-out's east edge, so that the pin channel west of it keeps M5 to M7
for the window read path. Along the corridor the top may use M7. Over the
patch where the corridor lies on the keep-out, it may also use M5 and M6, to
drop onto M4 inside the keep-out. Only vertical layers run along the strip,
and M6 stays with the block for its east-west traffic and clock wires.

=========== =========================== ======================= ===========
Orientation Corridor x (um)             y (um)                  Layers
=========== =========================== ======================= ===========
R0          98.024 to 103.787           89.198 to 180.360       M7
R0 patch    98.024 to 103.787           89.198 to 109.198       M5 to M7
MY          130.681 to 136.444          89.198 to 180.360       M7
MY patch    130.681 to 136.444          89.198 to 109.198       M5 to M7
=========== =========================== ======================= ===========

Coordinates count from the copy's origin. The corridor is 5.763 um wide
(90 M7 tracks), because its west edge keeps 0.68 um from the bank's pin
shapes and its east edge is the keep-out's. The block's own supply straps
stay inside it: an M7 pair at x 100.088 to 101.400 (R0) along the whole
strip, and over the patch an M5 pair at x 99.600 to 99.912 and the M6 straps
that cross the keep-out. The abstract obstructs these shapes and their vias
and leaves the rest of the corridor open. Block signal and clock wires keep
two tracks of their layer away from the corridor on M5 to M7, so that a top
wire in the corridor has at least two tracks of space or a supply strap
beside it. Neither extraction sees coupling between top and block wires, and
this spacing keeps it small. The floorplan check holds the routed layout to
it.

Monitor pins and supply
~~~~~~~~~~~~~~~~~~~~~~~

The requirements give neither the monitor's pins nor its current. The
integration trial (run I2) assumes eight signal pins and a supply pair, all
on M4 inside the patch, and 0.2 mA on each rail. A monitor built to the
phases below fits every legal copy. It is placed in its copy's orientation
(R0 over an R0 copy, MY over an MY copy), with its origin at the keep-out's
lower left corner, so that its pins stay in the patch. Its pins lie on the
top's M4 tracks, which run 0.046 um + k x 0.048 um above its origin in both
orientations, because every legal origin lies on the 0.048 um grid and MY
mirrors in x only. In the monitor's own frame the patch is x 14.213 to
20.000 um (R0 frame, y 0 to 20 um).

======== ================ ================================== ==========
Pin      x (um)           Centre y (um) and M4 track k       Width (um)
======== ================ ================================== ==========
sig[0:5] 14.237 to 20.000 1.102 + 1.92 n, k = 22 + 40 n      0.024
VSS      17.713 to 19.900 12.142, k = 252                    0.120
VDD      17.713 to 19.900 14.158, k = 294                    0.120
sig[6:7] 14.237 to 20.000 16.462 and 18.382, k = 342 and 382 0.024
======== ================ ================================== ==========

Signal wires come down the corridor on M7 and drop onto the pins in the
patch. The monitor's supply does not use the block's straps. With the top
grid laid as in Legal origins, one top M8 pair crosses every keep-out, VSS
at 11.362 to 12.962 um and VDD at 13.362 to 14.962 um above the monitor's
origin, and a via stack from each strap down to the pin under it feeds the
monitor (``add_pdn_connect -layers {M4 M8} -fixed_vias {VIA45 VIA56 VIA67
VIA78}``, arrays of 74, 74, 66 and 28 cuts, 0.75 ohm). The monitor's
current therefore never flows through the block's grid and is not in the
block's share of the drop. At 0.2 mA the stack drops 0.15 mV. The supply
pins stop 0.1 um short of the block's M7 VDD strap in the patch, since
pdngen leaves out a whole stack that an obstruction touches.

Pins
----

================ ======= ================================================
Group            Edge    Notes
================ ======= ================================================
``src_*``        west    north part, next to the source fetch
``fill_*``       west    middle, next to the window memories
``desc_*``       west    south part
``rst_n``,       west    south end
``scan_en``,
``scan_in``
``dec_*``,       east    middle, towards mode decision
``scan_out``
``clk``          south   middle of the logic region
================ ======= ================================================

Signal pins are at the die edge, on M4 on the west edge, on M6 on the east
edge and on M5 for ``clk``. The block routes signals on M2 to M7 only, so the
top level owns M8 and M9 above it.

Supplies
--------

VDD and VSS are block pins on the M8 and M9 straps (21.6 um pitch). The top
level joins them from its own M8 and M9 grid over the whole block, laid as in
Legal origins above. The abstract has no obstruction on M8 and M9 besides
these pins, so the top grid and top-level wires can use the space between
them. The static drop limit of 2% for each rail is shared between the block
and the top level, since the drops add. The block's own share, fed ideally over its 11 M9 pin
shapes of each rail at the workload's power (59.2 mW at TT), is 1.11% on VDD
(7.75 mV) and 0.93% on VSS in release 1.1.1 (run R12), which leaves the top
level at least 0.89%. Release 1.1 (run R8) had 1.05% and 0.93%, release 1.0
(run R6) 1.45% and 1.34%.

Clock and timing
----------------

``clk`` runs at 937.5 ps in function and 10 ns in scan shift. Every input goes
into a register and every output comes from one, except ``dec_ready``, which
acts in the cycle it is seen. The port budgets are counted from the mean clock
arrival at the block's registers, so the top level balances its clock to that
mean. On release 1.1.1's layout (run R12, extracted) the registers' clock
arrives 414.9 ps after ``clk`` on average at SS (359.0 to 496.2 ps) and
247.6 ps at FF (211.7 to 295.4 ps), and the port registers lie within -25.0
to +23.1 ps of that mean (``scripts/clock_report.tcl``). Release 1.1 (run
R8) had 460.1 and 274.5 ps, release 1.0 (run R6) 450.6 and 275.3 ps, so a
top level balanced to an earlier release must be balanced again. The
timing views carry this latency in their arcs.

Hold inside the block has 5.12 ps of margin at FF, beyond the
specification's 10 ps hold uncertainty, 26.6 ps at SS and 17.9 ps at TT
(sign-off of run R12, the block alone with a BUFx4 driving ``clk``), which
meets the 5 ps that the flow keeps at FF (the plan, Hold margin). Release
1.1 had 1.05 ps at FF.

Run F1 timed the layout of release 1.1's flow flat in the four-copy trial top
and alone, in one session from the same SPEF, endpoint by endpoint. Inside
every copy, in both modes at SS and FF, flat timing equalled the block alone
within 0.01 ps, with the top's clock 80 to 198 ps late at the copies' pins at
FF and a slew of 12.3 ps at FF and 17.8 ps at SS there (alone, 15.6 and
29.4 ps). The top's clock path is common to every path inside a copy, and
CRPR gives its derate back, so the block's own margin holds for a ``clk``
slew between those values. A slower edge was not timed. Run F2 timed
release 1.1.1's layout (run R12) the same way, with the same result inside
every copy, and a slew of 9.2 ps at FF and 14.9 ps at SS at the copies'
pins (alone, 11.7 and 23.2 ps).

At the ports the Liberty views are optimistic. In F1 the port paths of one
copy, timed flat, were worse than the same paths timed with the views in the
copy's place, in setup and in hold. In hold at FF the inputs lost 8 to 33 ps
and the outputs 13 to 45 ps, and at SS up to 62 and 75 ps. On release
1.1.1's layout (run F2) the inputs lost 9.0 to 17.3 ps and the outputs 10.4
to 20.4 ps in hold at FF. With the top's
derate on the view's cell the outputs' gap about halves, and the inputs' does
not change. ``write_timing_model`` ignores ``set_timing_derate`` (OpenROAD
issue 4359), so the views are written without OCV: the top must derate the
view's cell like any other, and even then the inputs' setup and hold
constraints lack the 5% on the block's own clock path. Until the views carry
it, the top level should time the block's ports flat, with the final netlist
and SPEF, and balance its port registers to the block's mean as timed flat. In F1 the stand-in top's port registers,
14.1 ps late at FF, missed hold by up to 25 ps on ``dec_data``.

Scan
----

Eight chains of 1,533 to 1,534 scan flops run from ``scan_in`` to
``scan_out``. After the clock tree each chain takes its flops leaf by leaf
of the tree, so the order of flops on a chain is the layout's and is written
in the final netlist. Each scan flop has an inverting output, so a chain with an odd
number of flops inverts. ``scan_en`` also opens every clock gate and holds the
memories' chip enables low, so shifting never writes the memories.

Hand-off views
--------------

``make views`` writes the GDS, the abstract LEF, Liberty models at SS, TT
and FF, the final netlist, SPEF and the SDC from the final database into
``build/flow/views/``. Each Liberty model comes from an OpenROAD session that
loads one corner only, since with several corners loaded the fast model gets
the slow corner's clock-to-output and hides hold misses at the top level, and
from constraints without a driving cell on any input, since the top level
times its own drivers into the block's pins. On run R5's final database, a
BUFx4 driving ``clk`` would add 6 to 7 ps at FF and 14 to 17 ps at SS to the
clock arcs and the hold checks, and take about as much off the setup checks
(run I1). On run R7's layout, the BUFx2 that sign-off of the block alone puts
on each data input had held the inputs' hold constraints 2.4 to 11.5 ps too
low at FF and 4.9 to 29.8 ps too low at SS (run V1); the views of release 1.0
and those first committed from R7 carry that error, and the views committed
since commit adec6f0 (release 1.1's are from run R8, release 1.1.1's from
run R12) do not. The views committed under ``views/`` are built
from the layout of the release named in the README. Release 1.0's views are
those of its commit.

The abstract starts as OpenROAD's bloated abstract, which obstructs every
layer the block uses up to its last shape, 2.1 um short of the north edge.
``make views`` obstructs M1 to M7 to the outline instead, opens the keep-out
on M1 to M4 and the layers below, opens the corridor on M7 and its patch on
M5 and M6 with only the block's supply shapes and their vias obstructed in
them, and drops the obstruction on M8 and M9, where the block has only its
supply straps, which the abstract carries as pins. It then reads the
abstract against the final layout (``scripts/check_abstract.py``) and fails
if an obstruction below M5 enters the keep-out, if the keep-out outside the
corridor is open on M5 to M7, if an obstruction in the corridor covers no
block shape or leaves less than half of it open, if any part of the outline
outside these openings is open on M1 to M7, or if any shape of the layout
lies outside the obstructions and pins of its layer.

The LEF and the three Liberty models are committed under ``views/`` by
``make views-commit``, and every whole sign-off run compares them with the
ones just built. ``make integration`` places four copies of the committed
abstract at a stand-in top level with a monitor stand-in over each keep-out
and a top M8 and M9 grid, and checks placement, supply connection and pin
access (run I1). It then feeds each stand-in from the top's M8 straps by its
own via stack and routes a net from the trial top's edge to every signal pin
of the four stand-ins, and fails on any overflow, router violation or
monitor wire over a copy outside the corridor (run I2). On release 1.0's
abstract it fails (GRT-0116, 5,908 overflows), and on run R7's and on
release 1.1's (the same abstract LEF) it passes (runs I2 and I3).

``make integration`` also gives the trial top a ``clk`` port, a buffered
tree to the four copies' ``clk`` pins and port registers on ``u_engine_0``,
routed and extracted, and ``make flat-timing`` then times the copies flat
and alone and the ports flat and with the views (run F1). The block is flat:
it holds no hardened block of its own, so there is no hierarchy inside it to
time flat.
