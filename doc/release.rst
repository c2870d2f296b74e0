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
