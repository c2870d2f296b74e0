C3: global-route estimate against the extraction of R5's routed layout
======================================================================

Run R5's global route stage ended at setup +3.0 ps (SS) and hold +5.0 ps
(FF) on its own estimate, but the extraction of the routed layout
(``build/flow/5_2_detail_route.spef``, OpenRCX with the platform's
``rcx_patterns.rules``) gave -35.2 ps and -11.1 ps. This run compares the
two on one and the same layout and fits the layer RC to the extraction.

What was run
------------

``scripts/rc_correlation.tcl`` (new) runs one OpenROAD session at 4 threads
on ``5_2_detail_route.odb`` (the netlist and placement of
``5_1_global_route.odb``) with both corners, ``func.sdc`` (``scan_en`` held
at 0) and the global route stage's layer RC. It reads every net's routed
wires (length per metal, vias per cut), then times the estimate
(``estimate_parasitics -global_routing``, also written as a SPEF), the
extraction (``read_spef -corner slow`` and ``-corner fast``) and the
estimate again, which gives the same slack, so the two can be switched in
one session. On either side it dumps the worst 200 setup endpoints at SS and
hold endpoints at FF, split into launch clock, data path and capture clock,
the clock arrival of all 12,271 register and 10 memory clock pins, and the
nets on the worst 20 paths. An embedded Python part parses both SPEFs (wire
C with coupling, total wire R, wire-only Elmore delay to the worst sink) and
writes ``OUT/tables.txt`` and the fit ``OUT/fit_wire_rc.tcl``::

  DB=build/flow/5_2_detail_route.odb GUIDE=build/flow/5_1_route.guide \
  SPEF=build/flow/5_2_detail_route.spef BUILD=build/flow OUT=build/rc/before_final \
  [RC=flow/wire_rc.tcl] openroad -exit -no_init -threads 4 scripts/rc_correlation.tcl

A run takes 5 to 7.5 minutes (307 s with the platform RC, 335 to 448 s with
the other RC sets, 100 to 180 s of it global routing) on a machine that was
busy with other runs. The platform RC is in ``build/rc/before_final``, the
fitted RC (``flow/wire_rc.tcl``) in ``build/rc/after`` and the R-scaled set
below (``build/rc/wire_rc_b.tcl``) in ``build/rc/after_b``.
``build/rc/probe`` holds the first trials (``read_guides``, and a
``global_route`` that routed 0 nets).

The stage's guides could not be used. After ``read_guides
build/flow/5_1_route.guide`` (``GRT-0008 The read_guides command does not
allow parasitics estimation from the guides file``) only 1,269 of 2,000
sampled nets of two or more pins have wire capacitance, and the rest give
EST-0026 (missing route to pin). A ``global_route`` on the routed database
routes 0 nets, because every net has wires. The script therefore drops the
routed wires in memory (``destroyNetWires``, nothing is written) and routes
again with the stage's settings (``-signal M2-M7 -clock M4-M7``, adjustment
0.25 on M2-M7, ``-congestion_iterations 100``). This fresh route is not the
stage's own, which came from a first route plus incremental reroutes after
each repair and cannot be read back. Its layer totals are within 1% of the
stage's guide file on M2 to M5 (M6 -1.7%, M7 -7.8%). It is deterministic
for a given RC (two runs with the platform RC wrote identical guides) but
changes with the layer RC (the fitted-RC run's guides differ).

Note that the estimate on global routes ignores the clock wire RC. A
register's clock arrival is the same to the last digit with ``set_wire_rc
-clock -layer M5`` and with a clock wire RC ten times higher, so
``set_wire_rc`` only matters for placement estimates.

Before: platform RC against the extraction
------------------------------------------

The estimate uses the platform RC (``setRC.tcl``, clock M5).

========================================= ==================== ==================
Figure                                    estimate             extraction
========================================= ==================== ==================
setup WNS (ps), TNS (ps), violators, SS   -203.9, -4,063, 111  -35.2, -692, 54
hold WNS (ps), TNS (ps), violators, FF    -16.3, -485, 120     -11.1, -239, 82
wire C, all 72,368 nets (fF)              106,283              94,438
wire R, all nets (kohm)                   32,291               26,966
register clock arrival, mean, SS (ps)     499.5                455.5
register clock arrival, mean, FF (ps)     303.0                277.3
========================================= ==================== ==================

The worst estimated endpoint, ``u_window_align.pred[41]``, is at -203.9 ps
because the fresh route takes net ``_024153_`` over 201 um of guides where
the detailed route used 117 um (91.9 against 36.2 ps of wire delay). The
stage's own route had it at +3 ps or better. That is how far two global
routes of one placement can differ.

Optimism below is estimated minus extracted slack over the worst 200
extracted endpoints, positive where the estimate is optimistic.

=============================== ======= ======= ====== ====== ======
Estimate minus extraction (ps)  mean    median  p5     p95    max
=============================== ======= ======= ====== ====== ======
setup optimism (SS)             -11.2   -0.3    -84.5  28.4   68.3
  launch clock arrival          +44.2   +42.8   -0.5   +71.7
  data path delay               +7.5    -2.7    -54.3  +85.2
  capture clock arrival         +37.8   +36.4   +30.3  +48.4
hold optimism (FF)              +8.4    +8.6    -0.8   16.4   25.5
  launch clock arrival          +26.8   +22.2   +18.9  +37.1
  data path delay               +3.8    +2.9    -2.4   +10.7
  capture clock arrival         +24.2   +22.1   +16.1  +34.9
=============================== ======= ======= ====== ====== ======

99 of the 200 setup endpoints and 189 of the 200 hold endpoints are
optimistic. The write data of window bank 1 leads the hold list (12 of the
worst 15). The estimate has that bank's clock 27.6 ps late at SS and 15.9
ps at FF, against 44.0 and 25.7 ps for the registers' mean. On these paths the
launching registers' clock is 19 to 22 ps late in the estimate, the
memory's 16.7 ps, and the data path is 3 to 10 ps slow, which gives 7 to 16
ps of hold optimism.

Per net (grouped by routed length, C with coupling, means per net, Elmore
is the wire-only delay to the worst sink):

================= ====== ============ ========= ========= ==============
Signal nets       nets   routed/guide C ext/est R ext/est Elmore ext/est
================= ====== ============ ========= ========= ==============
0-5 um            51,625 0.99         0.64      0.71      0.81
5-10 um           7,454  1.05         0.90      0.88      1.08
10-20 um          4,829  1.04         0.94      0.91      1.14
20-50 um          4,563  1.02         0.93      0.88      1.07
50-100 um         1,651  1.01         0.97      0.90      1.09
over 100 um       340    1.07         1.09      1.03      1.28
clock, by length  1,906  0.91-1.03    0.54-0.96 0.63-0.89 0.60-1.00
================= ====== ============ ========= ========= ==============

The estimate's register clock is late by +44.0 ps at SS (+32.1 to +60.1 ps
from the 5th to the 95th percentile) and +25.7 ps at FF (+17.1 to +39.4
ps). The ten memories are +26.1 to +59.0 ps late at SS (the two context
memories +58 to +59 ps) and +14.6 to +32.7 ps at FF. The full tables are in
``build/rc/before_final/tables.txt``.

Diagnosis
---------

The platform's layer RC is not too low. A least-squares fit of the
extraction per um of routed wire (72,368 nets) gives:

===== ============ ======= ============= =======
Layer C setRC      C fit   R setRC       R fit
      (fF/um)              (kohm/um)
===== ============ ======= ============= =======
M2    0.1845       0.1799  0.0462        0.0297
M3    0.1540       0.1631  0.0363        0.0313
M4    0.1894       0.2050  0.0203        0.0180
M5    0.1716       0.1619  0.0193        0.0190
M6    0.1761       0.1751  0.0119        0.0119
M7    0.1470       0.1625  0.0125        0.0125
V1-V3 --           --      0.0172        0.0175-0.0178
V4-V5 --           --      0.0118        0.0122-0.0123
V6    --           --      0.0082        0.0085
===== ============ ======= ============= =======

The extraction's R is linear in routed length and via count (residual 0.1%
of the total), and half of it (13.8 of 27.0 Mohm) is in the 794,461 vias.
The platform's M2 resistance is 55% above the extraction (M3 16%, M4 13%),
and its capacitance per um is within -6% to +11% on every layer. The fit
leaves 11.5% of the total C unexplained, and 55% of the extracted wire C is
coupling, which both sides read as grounded capacitance and the fit
includes. In total the estimate's wires are heavier than the extraction's,
with 12.5% more C and 20% more R. The two differ in three ways.

- Nets under 5 um carry 57% more C in the estimate (0.374 against 0.239 fF
  a net). This is most likely the wire from each pin to its gcell centre
  (gcell 0.57 um) that the estimator adds, inferred from its model and not
  separated in the SPEF. It makes clock nets 4% (top metal M4) to 30% (top
  metal M3) heavier and every clock buffer slower, so the estimate's clock
  is 44 ps (10%) late at SS. The common part cancels between launch and
  capture, but the differences between branches do not, and they are most
  of the hold optimism at the window banks.
- At equal C and R, the routed long nets' wire delay to the worst sink is 7
  to 28% longer than the estimate's Steiner trees give, and 15 to 36% longer
  with the fitted R (median ratio 1.34 over signal nets of 10 um and more).
  The platform's high M2 to M4 resistance had hidden this. It makes the
  long ``u_window_align.pred`` paths optimistic. With the fitted RC, the
  wire delay summed over the 12 to 14 nets of each of the 20 worst setup
  paths is 57 to 150 ps extracted and 32 to 99 ps estimated, and larger in
  the extraction on 17 of the 20.
- Single nets differ by up to 2x between the global and the detailed route
  (``_024775_`` has 72 um of guides and 137 um routed). M2 carries 22% more
  length in the global route than in the detailed one, and M4 27% less,
  with a total detour of 1.02 (540,644 um routed, 529,830 um of guides).
  This gives the wide spread of the setup optimism (-84 to +28 ps), and no
  RC can correct it.

The R5 gap is therefore a selection effect of repairing on a noisy
estimate. The stage repaired every endpoint to 3 and 5 ps on its own
routes, and the endpoints that the extraction finds worst are those where
the estimate was most optimistic. No single set of layer values removes
that.

Fix
---

``flow/wire_rc.tcl`` holds the fitted M2 to M7 and V1 to V6. M1 (no routed
M1 wire to fit), V7 and V8 (no vias) keep the platform's values. The wire
RC is the fitted RC averaged over the routed length of the signal and of
the clock nets with their vias:

================ =========== ========= ====================
``set_wire_rc``  R (kohm/um) C (fF/um) platform
================ =========== ========= ====================
``-signal``      0.0500      0.1774    0.0323/0.1733
``-clock``       0.0486      0.1771    M5, 0.0193/0.1716
================ =========== ========= ====================

The clock value is 2.5 times M5's resistance because half of a clock net's
resistance is in its vias. A stage that keeps ``set_wire_rc -clock -layer
M5`` after sourcing the file gets the fitted M5 (0.0190/0.1619). The
proposal is to source ``flow/wire_rc.tcl`` in place of the platform's file
and drop that line.

After: fitted RC against the extraction
---------------------------------------

Same layout and script with ``RC=flow/wire_rc.tcl``. The global route is
again a fresh one and differs from the one above.

============================================ ================= =================
Figure                                       platform RC       fitted RC
============================================ ================= =================
setup WNS, SS, estimate (extraction -35.2)   -203.9            -122.3
hold WNS, FF, estimate (extraction -11.1)    -16.3             -48.8
setup optimism, worst 200: median, p95, max  -0.3, 28.4, 68.3  -9.7, 26.6, 55.8
setup optimism at the worst endpoint         -168.7            -12.2
optimistic setup endpoints of 200            99                76
hold optimism, worst 200: median, p95, max   8.6, 16.4, 25.5   5.2, 12.9, 22.6
hold optimism at the worst endpoint          +15.6             +12.5
optimistic hold endpoints of 200             189               141
wire C estimate / extraction                 1.125             1.148
wire R estimate / extraction                 1.197             1.034
register clock, SS, estimate - extraction    +44.0             +46.8
============================================ ================= =================

The fitted RC brings the total R to 3% above the extraction, narrows the
optimism tails and leaves fewer optimistic endpoints. It does not bring the
worst endpoints within a few ps. In both runs the worst estimated slack is
set by the fresh route's own long nets (-122 and -204 ps against -35 ps),
and the hold WNS of -48.8 ps comes from the descriptor store's gated
clocks, which this route puts 45 ps late at FF (31 ps with the platform
RC). A third set, the fitted R times 1.3 (the long nets' median wire delay
ratio), gave setup optimism p95 19.2 ps (median -9.9, max 48.2) and hold
p95 17.3 ps, with the estimate's clock another 10 ps later. It is not in
the file, because its R is 30% above the extraction on every net.

Repair margins
--------------

Over the worst 200 extracted endpoints with the fitted RC, the optimism
left is 26.6 ps for setup at the 95th percentile (90th 20.8, max 55.8) and
12.9 ps for hold (90th 11.2, max 22.6). The stages before routing should
therefore use ``repair_timing -setup -setup_margin 27`` and
``-hold_margin 13`` (now 3 and 5). R5's stage and its extraction were 38.2
ps apart in setup WNS, above the 95th percentile, and 16.1 ps in hold WNS,
so the ECO stage will still have to clear a few endpoints.

Not checked
-----------

- The estimate on the stage's own global routes, which cannot be read back.
  Every figure here is for a fresh global route of the same placement, one
  per RC set, and part of each before/after difference is the route's.
- A flow run with the fitted RC and the new margins, and the area and run
  time that 27 ps of setup margin costs.
- Placement-stage estimates (``set_wire_rc``) against the extraction, and
  the tree builder with the file's clock wire RC instead of M5.
- Hold with ``scan_en`` free. Here it is held at 0, as ``func.sdc`` sets it,
  while the ECO's -11.1 ps had it free and found 229 endpoints (82 here).
  The typical corner was not checked either.
- The wire-only Elmore delays are a comparison measure only. The slack
  comes from OpenSTA's own delay calculation on the same parasitics.
