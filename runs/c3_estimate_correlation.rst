C3: global-route estimate against the extraction of R5's routed layout
======================================================================

Run R5's global route stage ended at setup +3.0 ps (SS) and hold +5.0 ps
(FF) on its own estimate; the extraction of the routed layout
(``build/flow/5_2_detail_route.spef``, OpenRCX with the platform's
``rcx_patterns.rules``) gave -35.2 ps and -11.1 ps. This run measures where
the estimate and the extraction part, on one and the same layout, and fits
the layer RC to the extraction.

What was run
------------

``scripts/rc_correlation.tcl`` (new), one OpenROAD session at 4 threads on
``5_2_detail_route.odb`` (the netlist and placement of
``5_1_global_route.odb``): both corners, ``func.sdc`` (``scan_en`` held at
0), the layer RC of the global route stage, then the routed wires of every
net (length per metal, vias per cut, from the database's wire paths), the
estimate (``estimate_parasitics -global_routing``, also written as a SPEF),
the extraction (``read_spef -corner slow`` and ``-corner fast`` of the same
SPEF), and the estimate again (it gives the same slack, so the two can be
switched in one session). It dumps the worst 200 setup endpoints at SS and
the worst 200 hold endpoints at FF of either side, each split into launch
clock, data path and capture clock, the clock arrival of all 12,271
register and 10 memory clock pins, and the nets on the worst 20 paths; an
embedded Python part parses both SPEFs (wire C with coupling, total wire R,
wire-only Elmore delay to the worst sink) and writes the tables and the fit
(``OUT/tables.txt``, ``OUT/fit_wire_rc.tcl``). Runtime 5 to 7.5 minutes
(307 s with the platform RC, 335 to 448 s with the other RC sets; global
routing 100 to 180 s of it), on a machine shared with other runs. Outputs:
``build/rc/before_final`` (platform RC), ``build/rc/after``
(``flow/wire_rc.tcl``), ``build/rc/after_b`` (the R-scaled set below,
``build/rc/wire_rc_b.tcl``); ``build/rc/probe`` holds the first trials
(``read_guides``, a ``global_route`` that routed 0 nets).

::

  DB=build/flow/5_2_detail_route.odb GUIDE=build/flow/5_1_route.guide \
  SPEF=build/flow/5_2_detail_route.spef BUILD=build/flow OUT=build/rc/before_final \
  [RC=flow/wire_rc.tcl] openroad -exit -no_init -threads 4 scripts/rc_correlation.tcl

The guides could not be used. ``read_guides build/flow/5_1_route.guide``
warns ``GRT-0008 The read_guides command does not allow parasitics
estimation from the guides file``, and the estimate after it has wire
capacitance on only 1,269 of 2,000 sampled nets of two or more pins, with
EST-0026 (missing route to pin) on the rest. A ``global_route`` on the
routed database routes 0 nets, since every net has wires. The script
therefore drops the routed wires in memory (``destroyNetWires``, nothing is
written) and runs ``global_route`` again with the stage's settings
(``-signal M2-M7 -clock M4-M7``, adjustment 0.25 on M2-M7,
``-congestion_iterations 100``). That route is a fresh one: the stage's
own routes came from a first route plus incremental reroutes after each
repair, which cannot be read back. Its layer totals are within 1% of the
stage's guide file on M2 to M5 (M6 -1.7%, M7 -7.8%). Two more facts came
out: the fresh route is deterministic for a given RC (two runs with the
platform RC wrote identical guides), but it changes with the layer RC (the
guides of the fitted-RC run differ), and the estimate on global routes does
not use the clock wire RC at all: a register's clock arrival is the same to
the last digit with ``set_wire_rc -clock -layer M5`` and with a clock wire
RC ten times higher. ``set_wire_rc`` only matters for placement estimates.

Before: platform RC (``setRC.tcl``, clock M5) against the extraction
---------------------------------------------------------------------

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

The worst estimated endpoint, ``u_window_align.pred[41]``, is -203.9 ps
because the fresh route takes net ``_024153_`` over 201 um of guides where
the detailed route used 117 um (91.9 against 36.2 ps of wire delay); the
stage's own route had the endpoint at +3 ps or better. That is the size of the
difference between two global routes of one placement.

Worst 200 extracted endpoints, estimate minus extraction (ps; optimism =
estimated slack minus extracted slack, positive = estimate optimistic):

=============================== ======= ======= ====== ====== ======
Figure                          mean    median  p5     p95    max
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
optimistic. The hold list is led by the write data of window bank 1 (12
of the worst 15), whose clock the estimate puts 27.6 ps late at SS and
15.9 ps at FF, against 44.0 and 25.7 ps for the registers' mean. On these
paths the launching registers' clock is 19 to 22 ps late in the estimate,
the memory's 16.7 ps, and the data path 3 to 10 ps slow: hold optimism of
7 to 16 ps.

Per net (groups by routed length; C with coupling, means per net; Elmore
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

Clock arrival, estimate minus extraction: registers +44.0 ps at SS (5th to
95th percentile +32.1 to +60.1), +25.7 ps at FF (+17.1 to +39.4); the ten
memories +26.1 to +59.0 ps at SS (the two context memories +58 to +59) and
+14.6 to +32.7 ps at FF. Full tables: ``build/rc/before_final/tables.txt``.

Diagnosis
---------

The platform's layer RC is not low. Per um of routed wire, the least-squares
fit of the extraction (72,368 nets, routed lengths and vias from the
database) gives:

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
The capacitance per um is within -6% to +11% of setRC.tcl per layer (the fit
leaves 11.5% of the total C unexplained, coupling being 55% of it), and the
platform's M2 resistance is 55% above the extraction (M3 16%, M4 13%). On
these values the estimate's wires are heavier than the extraction's, not
lighter: 12.5% more C and 20% more R in total. Where the two part:

- Short nets: nets under 5 um carry 57% more C in the estimate (0.374
  against 0.239 fF a net), most likely the wire from each pin to its gcell
  centre (gcell 0.57 um) that the estimate adds (inferred from the
  estimator's model; not separated in the SPEF). The same makes clock nets
  4% (top metal M4) to 30% (top metal M3) heavier, and every clock buffer
  slower: the estimate's clock arrives 44 ps (10%) late at SS. The common part cancels between launch and capture;
  the differences between branches (+32 to +60 ps at the 5th and 95th
  percentile) do not, and they are most of the hold optimism at the window
  banks.
- Long nets: at equal C and R, the routed nets' wire delay to the worst
  sink is 7 to 28% longer than the estimate's Steiner trees give (with the
  fitted R, 15 to 36% longer; median ratio 1.34 over signal nets of 10 um
  and more). The platform's high M2 to M4 resistance had been hiding this.
  It is what makes the long ``u_window_align.pred`` paths optimistic: with
  the fitted RC, the wire delay summed over the 12 to 14 nets of each of
  the 20 worst setup paths is 57 to 150 ps extracted and 32 to 99 ps
  estimated, larger in the extraction on 17 of the 20.
- Route differences: single nets differ by up to 2x between the global and
  the detailed route (``_024775_`` 72 um of guides, 137 um routed; M2
  carries 22% more length in the global route than in the detailed one, M4
  27% less). The total detour is 1.02 (540,644 um routed, 529,830 um of
  guides). These differences give the wide spread of the setup optimism
  (-84 to +28 ps) and cannot be corrected by RC.
- Coupling: 55% of the extracted wire C is coupling, read as grounded
  capacitance, as the estimate's is; the per-um fit includes it.

The R5 gap (+3.0 to -35.2 ps setup, +5.0 to -11.1 ps hold) is therefore the
repair's selection from a noisy estimate: the stage repaired every endpoint
to 3 and 5 ps on its own routes, and the endpoints the extraction finds worst
are those where the estimate was most optimistic. No single set of layer
values removes that.

The fix
-------

``flow/wire_rc.tcl`` holds the fitted values: M2 to M7 and V1 to V6 from
the fit; M1 (no routed M1 wire to fit) and V7, V8 (no vias) as in the
platform; ``set_wire_rc -signal -resistance 0.0500 -capacitance 0.1774`` and
``-clock -resistance 0.0486 -capacitance 0.1771``, the fitted values averaged
over the routed length of the signal and of the clock nets with their vias
(0.0323/0.1733 and M5's 0.0193/0.1716 in the platform). The clock value is
2.5 times M5's resistance because half of a clock net's resistance is in its
vias. A stage that keeps ``set_wire_rc -clock -layer M5`` after sourcing the
file gets the fitted M5 instead (0.0190/0.1619); the proposal is to source
``flow/wire_rc.tcl`` in place of the platform's file and drop that line.

After: fitted RC (``flow/wire_rc.tcl``) against the extraction
--------------------------------------------------------------

Same layout, same script, ``RC=flow/wire_rc.tcl`` (the global route is
again a fresh one, and differs from the one above):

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

The fitted RC brings the total R to the extraction (+3%), narrows the
optimism tails (setup p95 28.4 to 26.6 ps, hold 16.4 to 12.9 ps) and
leaves fewer optimistic endpoints. It does not bring the worst endpoints
within a few ps: the worst estimated slack is set by the fresh global
route's own long nets in both runs (-122 and -204 ps against -35), and
the hold WNS of -48.8 ps comes from the descriptor store's gated clocks,
which this route puts 45 ps late at FF (31 ps with the platform RC).
A third set, the fitted R times 1.3 (the long nets' median
wire delay ratio), gave setup optimism p95 19.2 ps (median -9.9, max
48.2) and hold p95 17.3 ps, with the estimate's clock another 10 ps later;
it is not in the file, since its R is 30% above the extraction on every net.

Repair margins
--------------

The residual the RC does not explain, over the worst 200 extracted
endpoints with the fitted RC: setup optimism 95th percentile 26.6 ps (90th
20.8, max 55.8), hold 12.9 ps (90th 11.2, max 22.6). Recommended for the
stages before routing: ``repair_timing -setup -setup_margin 27`` and
``-hold_margin 13`` (now 3 and 5). R5's stage and its extraction were
38.2 ps apart in setup WNS (above the 95th percentile) and 16.1 ps in hold
WNS, so the ECO stage still has to clear a few endpoints.

What was not checked
--------------------

- The estimate on the stage's own global routes: they cannot be read back,
  so every figure here is for a fresh global route of the same placement,
  one per RC set, and part of each before/after difference is the route's.
- A flow run with the fitted RC and the new margins; the area and run time
  that 27 ps of setup margin costs.
- Placement-stage estimates (``set_wire_rc``) against the extraction, and
  the tree builder with the clock wire RC of the file instead of M5.
- Hold with ``scan_en`` free (here it is held at 0, as ``func.sdc`` sets it;
  the ECO's -11.1 ps had it free and found 229 endpoints, here 82); the
  typical corner.
- The wire-only Elmore delays are a comparison measure; the slack comes from
  OpenSTA's own delay calculation on the same parasitics.
