I2: wiring and supplying the monitor through the corridor
=========================================================

The thermal and process monitor over each copy's keep-out is reached from
the top level through a corridor in the block (Integration notes, Monitor
corridor). Its strip runs from the keep-out's south edge to the block's
north edge, from x = 98.024 um to the keep-out's east edge (103.787 um) in
an R0 copy. The top may use M7 along the whole strip and M5 to M7 over the
patch where the strip overlaps the keep-out, and it drops onto the monitor's
pins on M4 there. An MY copy mirrors all of this in x.

Run I2 adds the monitor to ``make integration``. Each monitor stand-in
draws its supply from the top grid through a via stack of its own over the
patch, and its eight signal pins are routed from the die edge through the
corridor. The trial fails on a supply pin without a stack, on a stack shape
over a copy outside its patch, on any overflow or router violation, on a
report it cannot read, and on any monitor wire over a copy outside the
corridor. The runs used commit ``2592026`` with the trial script of this
run, at two threads::

    make integration BUILD=build/integration_dev/r1_0 ABSTRACT=build/integration_dev/abstract_r1_0.lef THREADS=2
    make integration BUILD=build/integration_dev/test ABSTRACT=build/integration_dev/abstract_test.lef THREADS=2

The first abstract is a copy of release 1.0's committed abstract. The second
is a test abstract edited by hand from it (see Test abstract below). The
block's new abstract needs a full layout run and was not available.

Monitor stand-in
----------------

No pins or supply current are given for the monitor, so the stand-in assumes
eight signal pins and a supply pair, all on M4 in the patch, and we assume a
current of 0.2 mA on each rail. The stand-in is placed in its copy's
orientation so that its pins stay in the patch. M1 to M3 are obstructed over
the whole stand-in, and M4 everywhere except the pins and one track on each
side of them.

Every copy origin lies on the 0.048 um grid and the keep-out starts 89.198 um
above it, so the M4 tracks lie at 0.046 um + k x 0.048 um above the
stand-in's origin. This holds for R0 and MY alike, since MY mirrors in x
only. The trial reads the phase from the top's track grid at each copy and
fails if the copies disagree.

VDD and VSS are POWER and GROUND pins, joined to the top's nets by
``global_connect``. Each lies on the M4 track nearest the middle of the top
M8 strap of its own net (see Supply feed). The signal pins take every 40th
track from track 22 and skip those within 20 tracks of a supply pin. The
table gives the pins in the stand-in's own frame, which is that of the
keep-out in an R0 copy.

========= ======= ========== ================= =====================
Pin       Use     Width (um) x (um)            Centre y (um), track
========= ======= ========== ================= =====================
sig[0]    signal  0.024      14.237 to 20.000  1.102, 22
sig[1]    signal  0.024      14.237 to 20.000  3.022, 62
sig[2]    signal  0.024      14.237 to 20.000  4.942, 102
sig[3]    signal  0.024      14.237 to 20.000  6.862, 142
sig[4]    signal  0.024      14.237 to 20.000  8.782, 182
sig[5]    signal  0.024      14.237 to 20.000  10.702, 222
VSS       ground  0.120      17.713 to 19.900  12.142, 252
VDD       power   0.120      17.713 to 19.900  14.158, 294
sig[6]    signal  0.024      14.237 to 20.000  16.462, 342
sig[7]    signal  0.024      14.237 to 20.000  18.382, 382
========= ======= ========== ================= =====================

Supply feed
-----------

The top grid's M8 straps run midway between the block's own pairs
(Integration notes, Legal origins), so one top VSS and VDD pair crosses
every keep-out. The trial builds the grid once and reads the M8 straps that
cross each copy's patch whole. It fails unless every copy has exactly one
strap of each net there, at the same height above the stand-in's origin.
The four copies agree, since M8 is horizontal and the rows are 216 um (ten
strap pitches) apart:

.. code-block:: text

    Monitor supply over u_engine_0: top M8 VSS at y 11.362 to 12.962 um, VDD at y 13.362 to 14.962 um from the stand-in's origin
    Monitor supply over u_engine_1: top M8 VSS at y 11.362 to 12.962 um, VDD at y 13.362 to 14.962 um from the stand-in's origin

The grid is then ripped up, the stand-ins are placed, and one pdngen run
builds the top grid, its V8 connections to the copies and the stand-ins'
stacks. The stand-ins' grid holds a single ``add_pdn_connect -layers {M4
M8}``, so pdngen stacks vias from each supply pin up to the strap above it.

Two things decided the shape of the pins and the stack. First, pdngen drops
a whole stack when an obstruction on one of its layers touches the overlap
of pin and strap, and it grows every obstruction by the layer's spacing.
Supply pins that ran to the patch's east edge met the block's obstruction
beyond it, and pdngen built no stack at all (PDN-0232, then PDN-0233). The
supply pins therefore start 0.1 um east of the block's supply shapes in the
patch at their height, which is the M7 VDD strap ending at x 101.400 um in
the block's frame, and end 0.1 um short of the patch's east edge. The trial
finds these shapes in the abstract and fails if less than 1 um is left. The
0.1 um also covers the 0.072 um that wide M5 to M7 metal needs. Second, the
via that pdngen generates from M5 to M6 has a single cut, which alone gives
the stack about 12.7 ohm. The stack is therefore built from the platform's
fixed vias (``-fixed_vias {VIA45 VIA56 VIA67 VIA78}``), which pdngen puts
down as arrays.

Every supply pin of the four stand-ins gets the same stack. The resistance
per cut is the flow's layer RC, which the trial reads.

===== ======= ======== ===== ================= ===========
Cut   Via     Array    Cuts  Per cut (ohm)     Layer (ohm)
===== ======= ======== ===== ================= ===========
V4    VIA45   2 x 37   74    12.21             0.165
V5    VIA56   2 x 37   74    12.30             0.166
V6    VIA67   2 x 33   66    8.54              0.129
V7    VIA78   1 x 28   28    8.20              0.293
Stack                                          0.753
===== ======= ======== ===== ================= ===========

At the assumed 0.2 mA the stack drops 0.151 mV on each rail, about 0.02% of
the 0.7 V supply. The monitor's current does not enter the block's grid, so
it is not part of the block's share of the drop limit (Integration notes,
Supplies).

The trial counts the cuts on V4 to V7 over each supply pin and fails if a
layer has none. It also fails on any supply shape below M8 over a copy
outside that copy's patch. ``check_power_grid`` now covers the stand-ins'
pins as well, since they are on VDD and VSS.

.. code-block:: text

    Monitor supply: 0 stack shapes over a copy outside its patch
    Monitor supply u_monitor_0/VSS: cuts V4 74, V5 74, V6 66, V7 28, 0.753 ohm, 0.151 mV at 0.2 mA
    Monitor supply u_monitor_1/VDD: cuts V4 74, V5 74, V6 66, V7 28, 0.753 ohm, 0.151 mV at 0.2 mA
    Grid VDD: every shape, copy pin and stand-in pin connected
    Grid VSS: every shape, copy pin and stand-in pin connected

Signal wiring
-------------

After the pin access check, the trial removes the access nets and runs one
net from a pin on the die edge to each signal pin of the four stand-ins (32
nets). The upper copies' strips open onto the north die edge, so their edge
pins are on M7 above the strip (x 119.624 to 125.387 um and 424.765 to
430.528 um). The lower copies' strips end in the 35.6 um gap between the
rows, so their edge pins are on M6 on the nearer west or east edge, between
y = 206.280 and 241.920 um. ``place_pins`` chooses the positions within
these ranges.

The wiring routes on M2 to M8. FastRoute copies a block's obstructions on the
layer below the top routing layer onto the top layer, so with M7 on top the
block's M6 obstruction closed the strip. On the test abstract the global
router then stopped with GRT-0116 and 5,442 congested edges in its report.
The top owns M8 over the block anyway.

The detailed router keeps the design it read for ``pin_access`` and does not
see nets made after it (DRT-0104 on the first new pin), so the trial runs
``pin_access`` again before the global route.

Release 1.0's abstract
----------------------

Release 1.0's abstract obstructs M5 to M7 over the whole keep-out, so pdngen
finds no room for any stack. It then stops with PDN-0233 and writes no grid
at all, so the trial also finds no top strap over the copies, and
``check_power_grid`` finds no grid terminals. The global router stops after
its 50 extra iterations, because the keep-out is closed on every side.

.. code-block:: text

    [WARNING PDN-0232] The grid "monitors - u_monitor_0" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             3168272          5700            0.18%             1 /  0 / 1434
    M5             3161886          8692            0.27%             0 /  1 / 4474
    Total         21070858         15778            0.07%             1 /  1 / 5908
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Monitor global route: 5908 overflows in 67 s
    FAIL pdngen: PDN-0233
    FAIL no top strap crosses u_engine_0
    FAIL u_monitor_0/VSS has no cut on V4, V5, V6, V7 over it, so no stack joins it to the top strap
    FAIL VDD: check_power_grid stops with PSM-0025
    FAIL global_route: GRT-0116
    FAIL global_route: 5908 overflows
    Integration trial: FAIL

The log above is shortened. Every copy and every supply pin fails in the
same way. The detailed router is not run after an overflow. Placement and
pin access pass as in run I1.

Test abstract
-------------

The test abstract is **not** the release's abstract. It is release 1.0's
abstract edited by hand, and it is kept in the build folder only. It
obstructs M1 to M7 over the block's whole outline (234.468 x 180.360 um), as
the new abstract will, except the keep-out on M1 to M4, the patch on M5 and
M6 and the strip on M7. The block's own supply shapes in these openings were
put back as obstructions, read from run R6's final layout (special wires of
VDD and VSS):

- the M7 pair, VSS at x 100.088 to 100.632 um and VDD at 100.856 to
  101.400 um, over the strip,
- the M5 pair, VSS at 99.600 to 99.720 um and VDD at 99.792 to 99.912 um,
  over the patch,
- the M6 straps over the patch (0.288 um wide, every 5.4 um),
- the metal of their V5, V6 and V7 vias, and each via's cut array as one
  rectangle on V5, V6 or V7.

Release 1.0's abstract ends every obstruction at y = 178.223 um, 2.137 um
short of the block's north edge. With only the corridor opened, the first
version of the trial (40 nets) took the lower copies' nets along that band
on M4 to M6, inside the copies, and failed with 48 wire shapes outside the
corridor. The test abstract therefore runs its obstructions up to y =
180.360 um, and the new abstract must do the same. With the band open, this
version's 32 nets happened to stay out of it and the trial passed, but the
band must still be closed, since the router is free to use it. The openings
start at x = 98.024 um, the corridor's west edge. An earlier version of the
test abstract opened them from 98.000 um.

.. code-block:: text

    Monitor global route: 0 overflows in 2 s
    Monitor detailed route: 0 violations in 57 s
    Monitor wires: 0 of 32 nets without a wire, 0 shapes over a copy outside the corridor, 5278 um in all, longest net 227 um
    Monitor wiring: 32 nets, 0 overflows, 0 violations
    Integration trial: PASS

The global router needed one extra iteration to clear its overflow, and the
detailed router had no violation in any iteration. The wires run mostly on
M6 and M7 (2,121 and 3,003 um), with 148 um on M5 and 6 um on M8.

======================================= ==================== ====================
Item                                    Release 1.0          Test abstract
======================================= ==================== ====================
M7 over the strip                       obstructed           open around straps
M5 and M6 over the patch                obstructed           open around straps
Obstructions end at y (um)              178.223              180.360
Supply stacks built                     none (PDN-0233)      8 of 8
Cuts on V4, V5, V6 and V7 per stack     none                 74, 74, 66 and 28
Stack resistance, drop at 0.2 mA        none                 0.753 ohm, 0.151 mV
``check_power_grid`` on VDD and VSS     PSM-0025, no grid    all connected
Global route overflow                   5,908 (GRT-0116)     0
Detailed route violations               not run              0
Nets without a wire                     not run              0 of 32
Wires over a copy off the corridor      not run              0
Wire length, all nets and longest (um)  not run              5,278 and 227
Global route                            67 s                 2 s
Detailed route                          not run              57 s
Whole trial                             1 min 13 s           1 min 15 s
======================================= ==================== ====================

On the test abstract the change of supply feed shortened the trial as well.
The table compares the first version of the trial, which routed VDD and VSS
from the die edge like signals, with this one.

======================================= ==================== ====================
Item                                    Supply routed        Supply from the grid
======================================= ==================== ====================
Nets routed from the die edge           40                   32
Monitor supply pins                     signal pins          POWER and GROUND
Path of the monitor's current           die edge to M4       top M8 strap to M4
Wire length, all nets and longest (um)  6,530 and 227        5,278 and 227
Detailed route                          138 to 185 s         57 s
Whole trial                             3 min 19 s           1 min 15 s
======================================= ==================== ====================

Failing inputs
--------------

Each check of the monitor was run once with the final script on an input it
must reject. Changes to the script were made in copies of it in the build
folder, and the abstracts are copies of the test abstract.

- Supply pin off its strap. A copy of the script puts VDD 21 tracks lower
  (y = 13.150 um), in the 0.4 um gap between the straps. pdngen builds no
  VDD stack, and the cut count and ``check_power_grid`` both fail.

  .. code-block:: text

      [WARNING PSM-0039] Unconnected instance u_monitor_0/VDD at location (124.193um, 128.268um).
      FAIL u_monitor_0/VDD has no cut on V4, V5, V6, V7 over it, so no stack joins it to the top strap
      FAIL VDD: shapes or pins not joined to the top grid, see build/integration_dev/bad_vdd_off_strap/integration/grid_VDD.rpt

- Stack outside the patch. A copy of the script puts the supply pins in
  the keep-out west of the patch (x 0.100 to 14.137 um), on an abstract that
  leaves M5 to M7 open over the whole keep-out. pdngen builds the stacks
  there, and the trial fails with 12,640 supply shapes over the copies
  outside their patches (each cut counted), the first ``VDD has M7 at
  (105.509 129.216 119.503 129.336) over u_engine_0``, as well as on the
  pins outside the patch.
- No room for the supply pins. An abstract with one more M6 strap across
  the patch at y 101.150 to 101.438 um (block frame), over the VSS pin,
  stops the trial before the stand-in is written: ``FAIL the patch leaves
  0.000 um beside the block's supply shapes for the stand-in's supply
  pins``.
- Straps at another height. ``COPY="u_engine_2 R0 21.600 250.560"`` moves
  one copy 8.64 um up, off the 43.2 um repeat of the top grid. pdngen cuts
  the top straps over it around the block's own, so no M8 strap crosses its
  patch whole. The trial fails with ``u_engine_2: 0 top M8 straps of VSS lie
  across its patch`` and ``the top M8 straps cross the patches at different
  heights``, and pdngen then stops with PDN-0233 on that stand-in.
- Missing cut resistance. A copy of the script reads a copy of the flow's
  wire RC without its V5 line and fails with ``the flow's wire RC gives no
  resistance for V5``.
- Wires outside the corridor. The band at the north edge no longer draws
  wires (see Test abstract), so the corridor check was run on an abstract
  without the M5 and M6 obstructions outside the patch. It fails with 46
  shapes, the first ``u_monitor_0_sig_0`` on M6 from x 21.600 to 119.740 um
  at y = 116.224 um, across ``u_engine_0``.
- The phase check fails with ``COPY="u_engine_2 MX 21.600 242.190"``.
  ``place_macro`` cannot put this copy on the tracks (MPL-0005), so it stays
  where it was asked for. The M4 tracks over its keep-out then lie 0.028 um
  from the stand-in's origin, all ten pins of ``u_monitor_2`` are off their
  tracks, and the top straps cross its patch at another height.

On run R7's abstract
--------------------

Run R7 built the block's abstract with the corridor. The trial passes on it
(``make integration ABSTRACT=<R7's views/skip_engine.lef> THREADS=2``, the
abstract since committed):

.. code-block:: text

    Monitor supply: 0 stack shapes over a copy outside its patch
    Monitor supply u_monitor_0/VSS: cuts V4 74, V5 74, V6 66, V7 28, 0.753 ohm, 0.151 mV at 0.2 mA
    Grid VDD: every shape, copy pin and stand-in pin connected
    Grid VSS: every shape, copy pin and stand-in pin connected
    Monitor global route: 0 overflows in 1 s
    Monitor detailed route: 0 violations in 47 s
    Monitor wires: 0 of 32 nets without a wire, 0 shapes over a copy outside the corridor, 5278 um in all, longest net 227 um
    Integration trial: PASS

Not checked
-----------

- The stacks were not checked for DRC. pdngen places them by its own rules
  and the detailed router keeps its wires clear of them, but nothing checks
  the stacks' own cut spacing, enclosures or metal area. No LVS or antenna
  check was run on the routed top either.
- The drop counts the stack's cuts only. The top grid from the strap to the
  bumps, the metal between the cut layers and the monitor's own wiring are
  left out, and 0.2 mA per rail is an assumption. Current density in the
  cuts was not checked.
- The monitor's real pins, current and wire widths are not known, and no
  timing was computed for its signal nets.
- The corridor check reads the monitor nets' wires and vias by layer. It
  does not check spacing to the block's shapes, which the abstract leaves to
  the router.
