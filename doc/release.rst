Release 1.1.1
=============

Release 1.1.1 mends two RTL defects of release 1.1 and is laid out with the
flow prepared for release 1.2. Its layout is run R12: ``make final views
THREADS=8`` from an empty build folder in a clean clone at commit
``08765c1``, the views committed at ``c00de16``, and ``make signoff RECORD=1
THREADS=8`` on that layout, which gives SIGNOFF PASS (29 groups, pending
list empty). The project's own checks pass on it at commit ``21b10f0``. The
abstract LEF is equal to release 1.1's, and the Liberty views are new.

What changed from release 1.1
-----------------------------

- A CTU other than the first of its row that is sent with fewer than 16
  vector beats no longer stalls the engine. Its vector run closes when the
  next header reaches the head of the descriptor port's buffer, and the
  missing vectors are undefined (Interface, Descriptor stream). In release
  1.1 the run closed only when that header was taken, which waited for a
  slot that frees after this CTU's blocks.
- The RTL's assertions are off while ``scan_en`` is high and from a shift
  until a reset has acted, so an RTL simulation that shifts in mid-traffic
  stops on no assertion.
- The bench has two more runs, ``short_vectors`` and ``scan_shift``, which
  fail on release 1.1's RTL.
- The flow is the one prepared for release 1.2 (below): hold repair with the
  RVT hold cells, the depth-first restitch, the constraints sourced after
  the parasitics, 5 ps of hold kept at FF, the ECO keeping the clock tree's
  rule on the clock nets it routes again, and stages run from a fixed
  scratch folder.
- The Interface says what the ports do where it was wrong or silent: the
  header that waits in the port's buffer, nine decisions held, the readies
  of an idle engine, and a row's cycle count.

Results
-------

========================= ================================== =================
Item                      Release 1.1.1, run R12 (1.1, R8)   Limit
========================= ================================== =================
setup, SS                 +20.6 ps (+27.3 ps)                0
hold, FF / SS / TT        +5.12 / +26.6 / +17.9 ps           0
                          (+1.05 / +20.2 / +12.0 ps)
hold buffers              3,174 (7,971 in R10, 1.1's flow)   --
clock slew, TT            50.3 ps (53.1 ps)                  60 ps
port skew, SS             25.0 ps (28.3 ps)                  46.9 ps
memory clocks, SS         -20.0 to +18.5 ps                  30 ps
static drop, VDD / VSS    1.11% / 0.93% (1.05% / 0.93%)      2%
placed cells              65,373 (70,143)                    about 50,000
cell area                 10,286.8 um2 (10,536.7 um2)        --
SLVT share                5.9% (6.6%)                        32%
power, workload at TT     59.2 mW (59.6 mW)                  reported
router's final count      0 in the route and both ECO rounds 0
========================= ================================== =================

Figures through the memories rest on their typical-only timing views and on
their Liberty power, so they are estimates. The before-and-after table is in
runs/r12_descriptor_scan_fix.rst.

What was run and what was not
-----------------------------

R12 ran every stage once, the whole ``signoff`` command, and the project's
own checks. Inside ``make signoff`` the floorplan check failed on the hold
cells at the chains' first steps, which it did not follow; the check was
fixed at ``21b10f0`` and then passed with the other four. No second run
repeated the layout, and no single ``make signoff RECORD=1`` from an empty
build folder was made at the release commit. ``make integration`` passes on
the committed abstract. Sign-off's DRC read 92 of the die's 456 windows,
and 48,443 markers in 17 rules that stock blocks break too were not judged.
Timed flat in the four-copy trial top (run F2), every endpoint inside every
copy equals the block alone within 0.01 ps, in both modes at SS and FF. The
trial top is a stand-in with no logic of its own, and crosstalk was not
timed.

Known weaknesses
----------------

- The Liberty views are written without OCV and are optimistic at the ports:
  timed flat, the port paths lose up to 20.4 ps of hold at FF against the
  views (run F2). The top level must derate the view's cell and time the ports
  flat (Integration notes, Clock and timing).
- Setup at SS has 20.6 ps, 6.7 ps less than release 1.1.
- The monitor's pins and current are assumptions (Integration notes,
  Monitor pins and supply).

Release 1.2 (in progress)
=========================

Release 1.2 is to keep release 1.1's outline, constraints and limits and
change the flow after detailed placement. Release 1.1.1 is laid out with
that flow, which has these parts.

- Hold is repaired with the RVT hold cells ``HB1xp67`` to ``HB4xp67``, freed
  for hold repair only, with ``BUFx2`` for what they leave (trials T1, T2).
- The scan chains are restitched depth first along the clock tree, and keep
  their first and last flop. A clock net that drives flops and further
  buffers gives its own flops first.
- The repair stages source the constraints after the parasitics, so the
  port budgets count from a reference register picked on the clock's wires.
- The block keeps 5 ps of hold at FF beyond the uncertainty, the plan's
  floor, since timed flat in four copies it lost nothing inside a copy
  (run F1). The ECO repairs to it on the extraction.
- The ECO keeps the clock tree's non-default rule on the clock nets it
  routes again, and gives it to new clock nets.
- The stages run from a fixed scratch folder with a fixed environment, and
  the three that mirror cells on one thread, so that a run repeats across
  checkouts (run D2).
- ``make integration`` gives the trial top a clock and port registers, and
  ``make flat-timing`` times the copies flat (run F1).

The first full run of the flow, R11, left nine flops off the scan chains
(fixed since) and ended at +2.5 ps of hold at FF. R12, with release 1.1.1's
RTL, ended at +5.12 ps with 3,174 hold buffers, 65,373 placed cells and
59.2 mW. Release 1.2 is not made: the views still lack OCV at the ports
(run F1), and no single release run from an empty build folder has been
made of it.

After release 1.1.1 the ``scan_shift`` run also judges ``scan_out``: each bit
stays low (the RTL and the synthesised netlist) or follows its ``scan_in``
bit at its chain's length through a last shift of 2,560 cycles (the final
netlist). R13 rebuilt R12's layout from an empty build folder on another
machine, with views byte for byte R12's, and its sign-off with that bench
gives SIGNOFF PASS and R12's figures.

Release 1.1
===========

Release 1.1 gives the top level a way in for the monitor's wires, on the
outline of release 1.0. It is the layout built by one ``make signoff
RECORD=1 THREADS=8`` from an empty build folder at commit ``b5bc138`` (run
R9; its first complete run, R8 at ``b3a2783``, gave the same figures and the
views committed at ``b5bc138``). R9 gives SIGNOFF PASS (29 groups, pending list empty), the
project's own checks pass, and the router's count is 0. Commits after ``b5bc138`` change
the documents and a comment in the Makefile, not the flow.

What changed from release 1.0
-----------------------------

The RTL and the netlist are release 1.0's (58,850 cells); so are the flow's
settings, except for these changes.

- The die is fixed at 234.468 x 180.360 um in the floorplan, which stops
  when the netlist would take more than 55% of the core.
- A corridor for the monitor runs from the keep-out to the north edge over
  the upper east window bank (x 98.024 to 103.787 um in R0), on M7, and on
  M5 to M7 over the keep-out. Block wires keep two tracks from it. The grid
  is made whole first and checked, and the abstract opens the corridor and
  obstructs M1 to M7 to the outline. The Integration notes give the
  corridor, the monitor's pin phases and its supply, which comes from the
  top's own M8 straps through a via stack of its own.
- The ECO drops the clock nets' non-default rule before its route, which
  lets its buffer repair converge (run E1), and repairs in two rounds, the
  second on the first round's extraction.
- The timing views are written with no driving cell on any input, since the
  top level times its own drivers (run V1). Release 1.0's views held the
  inputs' hold requirements up to 11.5 ps too low at FF.
- OpenROAD runs under ``setarch -R``, without address randomization, since
  the mirroring after detailed placement breaks ties by address (run D1).
- ``make integration`` routes a net from the trial top's edge to every
  monitor stand-in pin of all four copies and feeds each stand-in from the
  top grid (runs I2, I3).

Results
-------

========================= ================================== =================
Item                      Release 1.1, run R8 (release 1.0)  Limit
========================= ================================== =================
setup, SS                 +27.3 ps (+8.4 ps)                 0
hold, FF / SS / TT        +1.05 / +20.2 / +12.0 ps           0
                          (+0.02 / +5.7 / +10.9 ps)
clock slew, TT            53.1 ps (50.5 ps)                  60 ps
port skew, SS             28.3 ps (28.9 ps)                  46.9 ps
memory clocks, SS         -12.4 to +10.2 ps                  30 ps
static drop, VDD / VSS    1.05% / 0.93% (1.45% / 1.34%)      2%
placed cells              70,143 (71,240)                    about 50,000
SLVT share                6.6% (6.5%)                        32%
power, workload at TT     59.6 mW (59.7 mW)                  reported
router's final count      0 in the route and both ECO rounds 0
========================= ================================== =================

Figures through the memories rest on their typical-only timing views and on
their Liberty power, so they are estimates. The before-and-after table
against R6 and R7 is in runs/r8_release_1_1.rst.

What was run and what was not
-----------------------------

R8 and R9 each ran every stage, the whole ``signoff`` command and the
project's own checks (the four-state reset check, the scan flush of all
eight chains on the final netlist, the margin loop on the extraction, the
floorplan check with the corridor, and the clock report). ``make
integration`` passes on the committed abstract (run I3). Sign-off's DRC read
92 of the die's 456 windows, and 49,000 markers in 18 rules that stock
blocks break too were not judged. The layout was not timed flat inside a top
level, the trial top was not timed and had no DRC, LVS or drop analysis, and
coupling between top wires in the corridor and the block's wires was not
extracted.

Known weaknesses
----------------

- Hold at FF has 1.05 ps of margin beyond the 10 ps hold uncertainty. The
  ``signoff`` manual reports, from another block on this kit, hold 4 to 6 ps
  worse when a block is timed flat in its top level; that was not tried
  here.
- The monitor's pins and current are assumptions (Integration notes,
  Monitor pins and supply).
- The ECO rounds reroute the clock nets they touch at default spacing: 4 of
  the tree's 183 non-default-rule nets in R8.
- The runs repeat exactly only as far as was seen: R9 repeated R8 from the
  clock repair on, but its clock tree stage mirrored one cell differently
  (run D1).
- The block has 70,143 placed cells against the requirements' estimate of
  about 50,000, at the smallest ``KEPT_COEFFS`` the architecture accepts.

Release 1.0
===========

Release 1.0 of ``skip_engine`` is the layout of run R6, signed off at commit
``7ebbf08``: the early-skip decision engine, flat on ASAP7 at 937.5 ps at
SS, 234.468 x 180.360 um with ten SRAM macros, for the top level to place
four times unchanged. The whole ``signoff`` run gives SIGNOFF PASS with the
pending list empty, and the project's own checks pass.

Building it
-----------

From a clean checkout, with ``build/`` linked to an empty folder::

    make signoff RECORD=1 THREADS=8

This synthesizes the RTL, runs every stage to the final layout and the
hand-off views, runs the whole ``signoff`` command and then the project's
own checks (``scripts/own_checks.sh``). A stage is redone only where the
content of its inputs changes. At eight threads the flow took 2 h 46 min
(detailed routing 2 h 3 min) and the sign-off run and own checks about
20 minutes. Results repeat only at the same thread count.

Hand-off views
--------------

================================== ===========================================
File                               Contents
================================== ===========================================
``views/skip_engine.lef``          abstract, keep-out open on M1 to M4
``views/skip_engine_slow.lib``     timing model at SS
``views/skip_engine_typical.lib``  timing model at TT
``views/skip_engine_fast.lib``     timing model at FF
``build/flow/views/``              GDS, netlist, SPEF and SDC (built only)
================================== ===========================================

``make views`` writes the views from the final layout, each timing model in
a session that loads its corner alone, and ``make views-commit`` copies the
LEF and the Liberty models to ``views/``. Every whole sign-off run holds the
committed copies to the ones just built (``rebuilt``, 4 of 4 in R6). The
Integration notes give the legal origins, the orientations (R0 and MY), the
keep-out, the supplies and the clock latency. ``make integration`` places
four copies of the committed abstract at a stand-in top level. It passes
on R6's abstract (first run I1, on R5's).

Results
-------

========================= ================================== =================
Item                      Release layout (run R6)            Limit
========================= ================================== =================
setup, SS                 +8.4 ps                            0
hold, FF / SS / TT        +0.02 / +5.7 / +10.9 ps            0
clock slew, TT            50.5 ps                            60 ps
port skew, SS             28.9 ps                            46.9 ps
memory clocks             within 30 ps of the mean           30 ps
static drop, VDD / VSS    1.45% / 1.34%                      2%
placed cells              71,240 (58,850 synthesized)        about 50,000
SLVT share                6.5%                               32%
power, workload at TT     59.7 mW                            reported
router's final count      0                                  0
========================= ================================== =================

Figures through the memories rest on their typical-only timing views and on
their Liberty power, so they are estimates.

What was run and what was not
-----------------------------

Run R6 ran every stage of the flow, the whole ``signoff`` command (29
groups pass, with frozen, antenna, levels, faults and record not
applicable) and the project's own checks: the four-state reset check, the
scan flush of all eight chains on the final netlist, the margin loop on the
extraction, the floorplan check and the clock report. ``signoff run
--release`` on the same build afterwards also gives SIGNOFF PASS (30 groups,
its record check holding the committed figures to the run's, 16 of 16). Sign-off's DRC read 92 of the die's 456 windows, and
48,998 markers in 18 rules that stock blocks break too were not judged.
``make integration`` passes on R6's abstract. The layout was not timed flat
inside a top level, and the trial top was not routed.

Known weaknesses
----------------

- Hold at FF has no margin (+0.02 ps into window bank 1's write data).
- The ECO stage swaps flavours only. Its buffer repair (``ECO_BUFFERS=1``)
  cannot be routed, since the router does not finish an incremental route
  of the read-back routed database, for reasons not found.
- A top-level wire cannot reach the monitor over the keep-out, since the
  abstract obstructs M1 to M4 around it and M5 to M7 over it.
- The block has 71,240 placed cells against the requirements' estimate of
  about 50,000, at the smallest ``KEPT_COEFFS`` the architecture accepts.
- Its timing views count the BUFx2 that sign-off of the block alone puts on
  each data input into that input's arcs, so they hold the inputs' hold
  requirements 2.4 to 11.5 ps too low at FF (run V1, found after the
  release).
