R11: the first full run of release 1.2's flow
=============================================

R11 is ``make signoff THREADS=8`` at commit 2b5facd in a clean clone, from
the placed stages of the release 1.1 flow (detailed placement was redone on
one thread and gave the same figures as eight threads had: WNS +8.75 ps,
hold +11.83 ps, 22,027 um2). Its clock tree and clock repair ran on one
thread in the fixed scratch folder. The clock repair database came out equal
byte for byte to the one that trial T2's flow had made at eight threads
before the change, so make took T2's global route database as it was.

Its detailed route was killed once by the kernel, 20 minutes in, when the
rebuild R10's sign-off ran beside it and the machine ran out of memory
(``Out of memory: Killed process 27208 (openroad.bin)``), and was started
again alone.

Detailed route
--------------

No pin access error was reported for the hold cells (DRT-0165 to DRT-0166
without a warning beside the large-net notes).
The detailed route ended at 0 violations (22,358, 2,855, 1,844, 96, 10, 10,
0 over its iterations), in 6,816 s with a restart after the kill and other
runs beside it for part of the time.

ECO round 1
-----------

The extraction read hold 18.9 ps below global route's estimate (+13.0 ps at
global route, -5.8 ps here), inside run C3's range. The reference register
of the port budgets, picked on the extracted clock, lay within 0.4 ps of the
mean::

  Port reference u_window_align.pred[70]$_DFF_P_/CLK: slow +0.4 ps fast +0.3 ps typical +0.3 ps from the mean
  setup 26.6 ps, hold -5.8 ps (scan_en free), 0 slew or capacitance misses
  After 0 faster and 5 slower cells: setup 26.6 ps, hold 0.1 ps (scan_en free)
  Left after the swaps: setup 26.6 ps, hold 0.1 ps, 0 slew or capacitance misses, 1 early memories, 3 clock slew nets, 0 port registers
  [INFO RSZ-0032] Inserted 64 hold buffers.
  Nets with changed pins, rerouted: 157
  Neighbours' nets, rerouted: 530
  New clock nets given the tree's non-default rule: 5
  Clock nets of the non-default rule: 181 keep their wires and lose the rule, 7 are routed again with it
  ECO router, changed nets: 0 violations

With the rule kept on the clock nets that it routed again, and given to the
five new ones, the round's router still ended at 0 (1,800 and 166 on the
way). The 64 buffers repair hold to the block's 5 ps margin on that round's
estimate; round 2 reads the result extracted.

ECO round 2 and the swaps
-------------------------

Round 1's own wires and buffers cost hold once extracted, as in R7::

  setup 26.4 ps, hold -9.2 ps (scan_en free), 0 slew or capacitance misses
  After 0 faster and 6 slower cells: setup 26.4 ps, hold -0.8 ps (scan_en free)
  [INFO RSZ-0032] Inserted 9 hold buffers.
  Router violations at the end: 0
  (swap stage, on round 2's extraction)
  Before the swaps: setup 26.4 ps, hold 2.5 ps (scan_en free)
  After 0 faster and 0 slower cells: setup 26.4 ps, hold 2.5 ps (scan_en free)

So the layout ends at 2.5 ps of hold, short of the block's 5 ps. The last
buffer repair reached its margin only on its own estimate of its new wires,
and the swap stage found no cell on the worst paths that a slower flavour of
the same outline could serve. A third ECO round, or a round 2 margin that
allows for its own reroute (about 3 ps here, 6 to 9 ps in round 1), is the
next step.

Sign-off and own checks
-----------------------

``signoff`` passed 28 groups and failed two::

  FAIL  rebuilt      1 of 4 items passed
        fail views/skip_engine_fast.lib: 3793 entries differ from build/flow/views/skip_engine_fast.lib ...
  FAIL  record       15 of 16 items passed
        fail cell_area_um2: 10281, recorded as 10537 (within 211)
  figures: ... cell_area_um2=10281 wire_length_um=4.6234e+05 power_mw=59.295 period_ns=0.9375
    setup_slack_ns=0.026023 hold_slack_ns=0.002525 ...
  SIGNOFF FAIL skip_engine (not signed off): 28 passed; failed: rebuilt, record

Both are expected of a run whose views were not committed and whose figures
were not recorded: the committed views are R8's, and the recorded cell area
is R8's, 2.4% above this one. The abstract LEF came out equal to the
committed one.

Two own checks failed::

  scan_flush: 9 of 12271 scan flops on no chain, 0 on more than one
  scan_flush: FAIL (1 problems in the netlist, 74 s)
  FAIL: chain 0 forks or ends after 0 flops

The depth-first restitch visited only the leaves of the clock tree, so nine
flops on clock nets that also drive further clock buffers fell out of the
order and kept their old scan input (chains 4 and 5 came out 1,532 and 1,528
flops long). Commit 8697bfe visits a net's own flops before the nets below it
and stops the stage when a chain's order does not hold each of its flops
once. On R10's clock tree the fixed order holds all 12,271 flops. The
floorplan check's line has a cause of its own, found in R12: it followed
only ``BUF`` cells from ``scan_in``, and each chain's first step holds a
hold cell (fixed in 21b10f0). R11's
layout is not usable as a release, and its views were not committed.

Against release 1.1
-------------------

R8 was the release 1.1 run; its database is gone, so the hold buffer count
is R10's, the same flow rebuilt here (R10 has 72 placed cells fewer than R8).

================================ ===================== =====================
Figure                           R8 / R10 (1.1)        R11
================================ ===================== =====================
setup, SS                        +27.3 / +32.5 ps      +26.0 ps
hold, worst (FF)                 +1.05 / +1.0 ps       +2.5 ps
hold buffers                     -- / 7,971            3,205 (3,183 HB4xp67)
placed cells                     70,143 / 70,071       65,329
cell area                        10,536.7 / 10,532 um2 10,281 um2
power, workload at TT            59.62 / 59.615 mW     59.295 mW
wire, final                      460,166 / 459,840 um  462,340 um
static drop                      1.05% / --            1.06%
port skew, SS                    28.3 ps / --          30.5 ps
clock skew                       95.6 ps / --          97.2 ps
registers' clock, SS             460.1 ps mean         457.3 ps mean, 423.0 to 520.2
registers' clock, FF             274.5 ps mean         272.6 ps mean, 248.9 to 316.3
chain steps that change leaf     1,866 (R10)           1,867 (9 flops lost)
router's final count             0, 0, 0               0, 0, 0
detailed route time              1 h 8 min             1 h 54 min (restarted,
                                                       beside other runs)
================================ ===================== =====================

Hold buffers by group, R10 against R11: fill data 2,271 to 512, descriptor
and source data 1,084 to 244, shift paths into SI 2,184 to 464, memory write
data 1,292 to 868, register and logic to D 850 to 1,051, other 290 to 66. The
hold cells made up 3,183 of them, and no hold cell stood anywhere but in hold
repair. The one group that grew is logic into register D (65 to 550), which was not
looked into.

The clock nets of the tree's rule: 7 were routed again with the rule in ECO
round 1, and 1 of the 183 ended with wires different from the detailed
route's (``clknet_0_u_desc.g_slot[1].g_vector[6].u_vector_gate.gclk``).
``scripts/clock_rule_wires.py`` finds no layer rule on any of its 143 wire
paths, so whether the router drew it at the rule's spacing cannot be read
from the database; that stays open.

Flat timing on R11
------------------

``make flat-timing LAYOUT=<R11's build folder> FLAT_VIEWS=<R11's views>``
on the trial top (the abstract is unchanged) passed at SS and FF: inside
every copy flat minus alone is -0.01 to +0.01 ps (the worst-loss endpoints
at FF have +45.8 to +71.6 ps of hold flat and alone), and at the ports
the views are again optimistic (hold at FF: desc -14.3 to -17.9 ps, dec
-13.1 to -18.8 ps, with the view's cell derated). The clock at the copies'
pins had a slew of 11.9 ps at FF.

Not run
-------

The layout picture of R11 was not drawn, since the layout is not a release.
No release run of 1.2 was made.
