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
