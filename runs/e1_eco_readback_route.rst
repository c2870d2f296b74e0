E1: the ECO's route on the read-back routed database
=====================================================

The ECO stage (``flow/eco.tcl``) reads run R6's routed database
``5_2_detail_route.odb``, which had 0 router violations when the detailed
route wrote it, and routes again only the nets it changed. In R6 that
incremental route never converged. With 202 hold buffers (410 changed nets)
the first iteration took 19 minutes and ended at 3,762 violations, and with
12 buffers (24 changed nets) it stood at 889 at 80% of the first iteration.
Here we route the same database with the ECO's router settings and no change
at all, to see whether the violations come from the ECO or from the routed
database as the router reads it back.

What was run
------------

``scripts/eco_noop_route.tcl`` reads the database as the ECO stage does:
the NLDM libraries of the slow, fast and typical corners, ``func.sdc``,
``flow/wire_rc.tcl``, the same cells to avoid and ``set_routing_layers
-signal M2-M7 -clock M4-M7``. The ECO's SPEF reads are left out, because
parasitics never reach the router. It then runs ``global_route
-start_incremental`` and ``-end_incremental`` with nothing between them,
``global_connect``, and the ECO's own ``route_eco`` procedure
(``detailed_route -output_drc -droute_end_iter N -verbose 1`` with its
DRT-1231 retries). Before and after routing it counts the nets, wires,
guides and preferred access points, and a signature of every net's wire
encoding tells which nets the router wrote back differently. The runs were
made on commit ``2592026`` with this script added, with OpenROAD 26Q2
at 5 threads, in ``build/noop_route`` beside a link to
``build/r6/flow/5_2_detail_route.odb``::

  BUILD=build/noop_route END_ITERATION=2 FLOW_HOME=/opt/orfs/flow \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
  /usr/bin/time -v openroad -exit -no_init -threads 5 scripts/eco_noop_route.tcl

The database read back is what the detailed route left. Its 71,535 signal
nets have 656,981 guides on 71,511 of them (24 nets have neither wire nor
guide), 244,703 of the 400,639 connected pins have a preferred access point,
and the wires hold 113,995 patch rectangles (78,109 on M2, 26,619 on M3 and
the rest on M4 to M7). The incremental global route pair changed none of
this, and the guides written after it are byte for byte those of
``build/r6/flow/5_1_route.guide``. The router read all 656,981 guides, as
R6's detailed route did, and ran its pin access again.

Results
-------

The router finds violations on the unchanged database, and the same ones in
both routes. A memory watch stopped any run of ours that passed 29.0 million
kB of resident memory (29.7 GB), and it stopped the first route early in its
second iteration. The second route was therefore limited to iteration 0.

=================================== ================== ================== =============
Run                                 route, 2 iter.     route, iteration 0 DRC check
=================================== ================== ================== =============
``-droute_end_iter``                2                  0                  --
pin access                          4 min 14 s         5 min 12 s         --
iteration 0, wall                   22 min 59 s        25 min 06 s        --
iteration 0, CPU                    1 h 52 min         2 h 03 min         --
violations after iteration 0        788                788                no result
  Metal Spacing on M1               311                311
  Metal Spacing on M2               477                477
iteration 1                         stopped after 10%  not run            --
whole run, wall                     31 min 11 s        31 min 23 s        2 min 03 s
peak resident memory                29.7 GB (stopped)  29.3 GB            33.0 GB (stopped)
=================================== ================== ================== =============

The progress lines of iteration 0 were the same in both routes, and lie
below those of R6's 12-buffer attempt at each step:

=================== ============== =============== ===============
iteration 0 done    no change      12 buffers (R6) 202 buffers (R6)
=================== ============== =============== ===============
30%                 306            389             1,070
60%                 441            571             1,841
80%                 680            889             2,710
end                 788            not reached     3,762
=================== ============== =============== ===============

From the log of the iteration-0 route::

  [INFO DRT-0157] Number of guides:     656981
  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 788.
  Viol/Layer          M1     M2
  Metal Spacing      311    477
  [INFO DRT-0267] cpu time = 02:02:35, elapsed time = 00:25:06, memory = 26699.75 (MB), peak = 27914.60 (MB)
  Total wire length = 457565 um.
  Total number of vias = 737673.
  Router violations at the end: 788 (1836 s)
  Signal nets whose wire encoding changed: 196 of 71535

The wire length is R6's final 457,565 um and the via count is that of the
database, so the router moved no wire. It still wrote 196 nets back with a
different encoding.

Where the markers are
---------------------

Every one of the 788 markers has on one side a clock net that carries a
non-default rule from clock tree synthesis (196 nets in the database under
79 equal rules ``CTS_NDR_0`` to ``CTS_NDR_78``, 181 of the nets in the
markers). On M1 to M3 these rules keep the 18 nm width and double the
spacing to 36 nm, where the layers' own minimum is 18 nm. The other side of
the marker is:

=========== =============== ===================== =============== =====
Layer       VDD or VSS      a cell's pin or shape another net     total
=========== =============== ===================== =============== =====
M1          233             65                    13              311
M2          365             5                     107             477
=========== =============== ===================== =============== =====

The most frequent marker boxes are 36 by 18 nm on M1 (202) and 37 by 27 nm
on M2 (303), which fits gaps of 18 and 27 nm that the default rule allows
and the clock rule does not. Two examples from the report::

  violation type: Metal Spacing
    srcs: net:clknet_0_u_desc.g_skid\[1\].entry_gclk net:VSS
    bbox = (8.7660, 16.7130) - (8.8020, 16.7310) on Layer M1
  violation type: Metal Spacing
    srcs: net:clknet_0_u_src.g_entry\[0\].entry_gclk net:VSS
    bbox = (9.8860, 170.6490) - (9.9230, 170.6760) on Layer M2

The router writes each path of a rule net with the rule, except the paths
it tapered to the default width and spacing near the pins, which it writes
without one. Read from the database, the clock nets' paths split like this:

============ ================= ==============
path         without the rule  with the rule
============ ================= ==============
VIA12        913               0
VIA23        829               156
VIA34        0                 1,267
M2 wire      950               142
M3 wire      134               1,156
M4 wire      303               1,306
============ ================= ==============

For every marker but one, the clock net's nearest shape on the marker's
layer is a path stored without the rule (M1 311 of 311, M2 476 of 477, 776
of them within 0.2 um).

Diagnosis
---------

The violations do not come from the ECO. A route of the read-back database
with no change finds 788 of them in its first iteration, all of them metal
spacing between a rule clock net's pin-side shapes and the supply rails,
cells or neighbours on M1 and M2. The router's last full route of this very
layout ended at 0, so its own check passed these shapes when it drew them.

The evidence points at how the router reads the wires back. It draws a rule
net tapered near its pins, with default width and default spacing there, and
stores those paths without the rule. In the OpenROAD source we read for the
router's reader (``io::Parser::updateNetRouting``), a rule entry in the wire
encoding is skipped and no shape is marked tapered, so on reading back every
shape of a rule net gets the rule's 36 nm spacing, and the tapered pin-side
shapes next to the rails then break it. The 196 nets written back with a changed
encoding fit this, because that is the number of rule nets, and a net that
lost its taper is written with the rule on every path. (We did not match
the 196 names.) The router's main loop (``FlexDR::main``) runs iterations 0
to 2 in incremental rip-up mode on a database that already has wires, and
that mode skips every net with wires, so those iterations cannot remove
these markers whatever the ECO changed.

Upstream threads bear on this. Clock tree synthesis applies these rules to
clock nets by default since a 2025 change (OpenROAD issue 8466, "grt: Global
routing very slow", which names the commit "cts: enable half-NDR for clock
nets by default"). OpenROAD pull request 10805, "drt: allow NDR auto-taper
to be disabled per net", states that the router tapers rule wires to the
minimum near pin connections by default, and adds
``set_routing_disable_auto_taper``, which this build does not have. OpenROAD
issue 5137, "New Incremental Routing broke detailed routing", reports an
existing wire that came out changed once the router had begun to read a
database's wires. A different read-back loss, OpenROAD issue 11471
("extract_parasitics corrupts the routing it measures"), comes from
extraction rewriting the wires. Our flow already extracts in a session of
its own and this run extracted nothing, so it does not apply here.

The direct test below confirms it. What the evidence does not show is why
R5's ECO held its violations for 60 iterations, when from iteration
3 on the router may rip up the clock nets too. The ECO attempts' counts above
this baseline (889 against 680 at 80%, for example) are the ECO's own and
were not split further.

Two ways to a converging ECO route follow from this: dropping the clock
nets' rule before the ECO's route, at the cost of the rule's spacing on any
clock net the ECO reroutes, or routing the clock nets without taper from the
detailed route on, which needs a build with the per-net switch. The first is
tested below.

The direct test
---------------

Once run R7's detailed route had finished, the route with the clock nets'
rule dropped in memory was made on the same database (``CLEAR_NDR=1
END_ITERATION=0``, five threads). No shape was changed.

=================================== ================== ==================
Run                                 rule kept          rule dropped
=================================== ================== ==================
nets whose rule was dropped         0                  196
violations at 30% / 60% / end       306 / 441 / 788    0 / 0 / 0
iteration 0, wall                   25 min 06 s        10 min 19 s
whole run, wall                     31 min 23 s        15 min 52 s
peak resident memory                29.3 GB            28.0 GB
=================================== ================== ==================

::

  Nets whose non-default rule was dropped: 196
  [INFO DRT-0199]   Number of violations = 0.
  Router violations at the end: 0 (913 s)
  Total wire length = 457565 um.
  Total number of vias = 737673.

Without the rule the router reads the same wires back clean. The 788
markers are therefore the rule's doubled spacing applied on reading back to
the tapered pin-side shapes, and not a fault of the ECO. The ECO stage now
drops the rule on every net before its route (run R7).

Not run, and what failed
------------------------

- The whole-die DRC check of the read-back wires (``CHECK=1``, the router's
  own ``drt::check_drc``) passed 32 GB of resident memory within 2 minutes
  and was stopped with no result. The script now takes a window (``BOX``)
  for it, which was not run to a result either.
- A first try of the route with the rule dropped and a windowed check were
  stopped within 15 s of their start, before the database was read, to keep
  memory for run R7's detailed route. A second route of about 29 GB does not
  fit beside it in the machine's 47 GB. The route with the rule dropped was
  made after R7's detailed route (The direct test).
- Iterations 1 and later were not seen to an end, so the table holds
  iteration 0 only. The first route was at 788 still at 10% of iteration 1,
  which is only the count it started that iteration with.
- The global route pair was not left out, and no DEF round trip was made.
  The guides after the pair are those of the global route stage.
