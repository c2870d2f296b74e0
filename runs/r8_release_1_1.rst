R8 and R9: release 1.1 from one make signoff
=============================================

Release 1.1 is the monitor corridor of run R7 built by one ``make signoff
RECORD=1 THREADS=8`` from an empty build folder at the release commit. Three
runs led to it.

========= ========= =========================================================
Run       Commit    What happened
========= ========= =========================================================
D1        adec6f0   stopped in detailed routing: its clock tree stage did not
                    repeat R7's, so R7's committed views could not be rebuilt
                    (runs/d1_repeatability.rst)
R8        b3a2783   every stage with OpenROAD under ``setarch -R``; SIGNOFF
                    FAIL on ``rebuilt`` alone (the committed views were R7's),
                    all other 28 groups and the own checks pass
R9        b5bc138   R8's views committed; the release run
========= ========= =========================================================

R8
--

Started at 05:15 and finished at 07:43 (2 h 28 min): synthesis 92 s,
placement stages 6 min, clock tree and repair 7 min, global route 9 min,
detailed route 4,100 s (1 h 8 min, 0 violations), ECO rounds 1,151 s and
1,058 s, VT swap 74 s, views about 8 min, sign-off and own checks about
16 min.

The ECO's tool lines:

::

  (5_3_eco.log and 5_4_eco.log, in order, lines between left out)
  ECO round 1 on 5_2_detail_route
  setup 27.2 ps, hold -11.0 ps (scan_en free), 0 slew or capacitance misses
  After 0 faster and 11 slower cells: setup 27.2 ps, hold -1.7 ps (scan_en free)
  Left after the swaps: setup 27.2 ps, hold -1.7 ps, 0 slew or capacitance misses, 1 early memories, 1 clock slew nets, 0 port registers
  [INFO RSZ-0032] Inserted 11 hold buffers.
  Clock nets whose non-default rule was dropped before the route: 183
  [INFO DRT-0199]   Number of violations = 488.
  [INFO DRT-0199]   Number of violations = 26.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 0.
  ECO round 2 on 5_3_eco
  setup 27.1 ps, hold 0.6 ps (scan_en free), 0 slew or capacitance misses
  [INFO RSZ-0032] Inserted 3 hold buffers.
  [INFO DRT-0199]   Number of violations = 199.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 0.
  Router violations at the end: 0

Sign-off (runs/r8_signoff.txt):

::

  FAIL  rebuilt      1 of 4 items passed, 1 s
          fail views/skip_engine_fast.lib: 1918 entries differ from build/flow/views/skip_engine_fast.lib: ...
  SIGNOFF FAIL skip_engine (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
  own checks: PASS

The failure is the expected one: the committed Liberty models were those
written from R7's layout, and R8's layout differs from R7's from the clock
tree on (run D1). The abstract LEF was equal. R8's views were committed
(commit b5bc138), and R9 was started at that commit.

Before and after
----------------

Sign-off figures at SS unless named; window read classes of run C4
(``scripts/window_path_split.tcl``, global-route database, propagated clock,
placement parasitics).

================================ ===================== ===================== =====================
Figure                           R6 (release 1.0)      R7                    R8 (release 1.1)
================================ ===================== ===================== =====================
setup, SS                        +8.4 ps               +32.5 ps              +27.3 ps
hold, FF / SS / TT               +0.02 / +5.7 / +10.9  +1.0 / +5.6 / +4.2    +1.05 / +20.2 / +12.0
global route overflow            0                     0                     0
global route wire length         565,791 um            568,150 um            568,214 um
window read class A / B, GRT     +67.5 / +96.1 ps      +66.5 / +110.6 ps     +65.5 / +108.7 ps
wire length, final               457,565 um            459,843 um            460,166 um
M5 / M6 / M7 wire                26,888 / 53,858 /     28,381 / 53,269 /     28,641 / 53,810 /
                                 1,360 um              1,770 um              1,648 um
router's final count             0                     0 (both ECO rounds 0) 0 (both ECO rounds 0)
detailed route time              2 h 3 min             1 h 9 min             1 h 8 min
placed cells                     71,240                70,071                70,143
cell area                        10,618.6 um2          10,532.2 um2          10,536.7 um2
utilization, final               57.2%                 57.0%                 57.0%
static drop, VDD / VSS           1.45% / 1.34%         1.06% / 0.93%         1.05% / 0.93%
clock slew, TT                   50.5 ps               43.6 ps               53.1 ps
clock skew / port skew, SS       158.4 / 28.9 ps       94.2 / 31.4 ps        95.6 / 28.3 ps
clock latency, SS / FF           450.6 / 275.3 ps      461.3 / 275.3 ps      460.1 / 274.5 ps
power, workload at TT            59.72 mW              59.61 mW              59.62 mW
margin loop, SS                  +225.3 ps             +218.4 ps             +216.6 ps
memory clocks, SS                -19.9 to +17.0 ps     -12.4 to +9.4 ps      -12.4 to +10.2 ps
clock NDR nets rerouted by ECO   --                    2 of 183              4 of 183
================================ ===================== ===================== =====================

R8 has the corridor and flow of R7; the two differ only by the clock tree's
one mirrored cell and what followed from it. Setup is 5.2 ps lower and hold
at FF the same. Clock slew at TT rose to 53.1 ps (limit 60) on a gated
branch of ``u_desc``, where round 1 added a clock slew buffer on the net that
its own report showed at 55.1 to 58.1 ps. The ECO rounds rerouted four clock
nets of the tree's non-default rule at default spacing
(``scripts/clock_rule_wires.py``: the gate outputs of
``u_desc.g_slot[0].g_vector[14]`` and ``u_desc.g_slot[1].g_vector[6]`` and the
tree nets below them).

Integration trial
-----------------

``make integration`` on the committed abstract at b5bc138 (run I3; the LEF
is R7's, byte for byte) passes: four copies on track, every stand-in fed, 32
monitor nets routed with 0 overflows and 0 router violations, no monitor
wire over a copy outside the corridor.

R9
--

Started at 07:38 in a clean clone at b5bc138 with an empty build folder,
finished at 10:08 (2 h 30 min). Sign-off (runs/r9_signoff.txt):

::

  PASS  rebuilt      4 of 4 items passed, 0 s
  SIGNOFF PASS skip_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
  own checks: PASS

Its figures equal R8's (runs/signoff.csv, written by this run). Its
clock tree database differed from R8's by one mirrored cell (run D1); its
clock repair, global route, detailed route, both ECO databases and the final
database were equal to R8's byte for byte, as were the rebuilt Liberty
models. The final GDS files were not equal byte for byte; what differs in
them was not looked at.

The layout picture of release 1.1 is doc/figures/layout_r8.png, drawn from
R8's final database by ``scripts/dump_placement.tcl`` and
``scripts/layout_picture.py``, with the corridor in blue.
