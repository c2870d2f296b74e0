C4: the window read path
========================

The worst setup class of the block runs from the stage-3 registers of the
window store (``u_window.s3_*``) and the eight window banks into the
aligner's prediction registers (``u_window_align.pred[*]``). Run R3 had 56
endpoints of it failing before its ECO, and run R5 signed off at -2.9 ps on
``u_window.s3_left_odd`` to ``u_window_align.pred[35]``. This run splits
the class on R5's routed layout before its ECO and tries fixes at placement
in ``build/window/``, at 4 threads.

What was run
------------

``scripts/window_path_split.tcl`` (``DB``, ``SPEF``, ``BUILD``,
``FLOW_HOME``, and ``CLOCK=propagated`` for a clocked database on placement
parasitics) reports at SS the worst 100 setup paths ending at
``u_window_align.pred*/D`` (set A, one path an endpoint) and the worst 100
from the window banks to them (set B). It splits each path into skew
(capture minus launch clock arrival), CRPR, clock to Q or bank access, wire
(sum of net delays from driver pin to load pin, with the longest net's
driver-load distance and half perimeter), cells (buffers and shifter gates
apart) and setup time, and these parts add up to the reported slack. It
also places every cell of the paths against the banks and lists the worst
path cell by cell. On ``5_2_detail_route.odb`` with its SPEF it takes 50 to
56 s (41 to 46 s of it loading), and on a placed database 18 s.

Split on R5's routed layout
---------------------------

41 of the 100 worst endpoints fail (worst -35.2 ps, design TNS -691.6 ps).
Set A starts at ``s3_byte_offset[*]`` (74) and ``s3_left_odd`` (26), and no
bank path is among them. The uncertainty is 30 ps and the period 937.5 ps.

=================================== ============ ============ ============
ps (SS), lengths um                 A worst      A median     B worst
=================================== ============ ============ ============
slack                               -35.2        +5.9         +38.3
launch clock arrival                498.9        498.9        483.4
capture clock arrival               409.0        409.2        402.1
skew (capture - launch)             **-89.9**    **-89.7**    -81.3
CRPR credit                         +20.4        +20.4        +20.4
clock to Q / bank access            76.3         76.3         239.8
wire (sum of net delays)            93.3         92.4         38.3
longest net                         40.6         40.6         20.0
its driver-load distance, HPWL      48, 97       54, 91       71, 71
cells                               666.3        628.3        500.9
cells: select fan-out buffers       198.8 (4)    215.4 (4)    88.6 (2)
cells: shifter gates                467.6 (8)    407.9 (8)    412.3 (6)
setup time                          37.4         31.6         29.3
=================================== ============ ============ ============

On R5's placement (``3_3_place.odb``, ideal clock) the same class was +16.7
ps worst and +41.4 ps median, with 270.9 ps of buffers and 438.1 ps of
gates on the worst path. After the clock tree (``4_1_clock_tree.odb``,
placement parasitics, propagated clock) it was -81.9 ps worst and -38.2 ps
median, with skew -114.3 ps worst and -88.0 ps median.

The pred registers stand at x 36.9 to 85.3 um (median 47.4) and y 111.9 to
171.3 um (median 159.6), in and north of the channel of pair 0 (banks 0 and
1, the upper west pair). Their loads pull them north, in ``u_residual``
(registers at a median of (79, 161)) and at the source FIFO's outputs
(``u_src``, median (26, 164)), which the residual also reads. The select
registers ``s3_byte_offset[*]`` and ``s3_left_odd`` stand at x 126 to 127,
y 92 to 95, which is 12 to 13 um east of the bank array and east of the
keep-out. They sit next to the stage-2 registers of ``u_predictor`` (median
(132, 77)) and the scheduler (median (138, 89)) that feed them.
``s3_row_offset`` is at (82, 94) in the row gap. Of the 520 cells of set A,
266 are in the channel of pair 0, 122 in the row gap, 95 in the channel of
pair 1, 33 in that of pair 3 and 1 in pair 2's.

The worst path starts at ``s3_byte_offset[2]`` (127, 93) and runs through
four buffers of its fan-out tree at (93, 88), (83, 94), (49, 111) and (50,
111), westward round the south-west corner of the keep-out. It then goes 97
um back east to the byte rotation of row 1 in the channel of pair 1 (92,
117, five gates), 42 um west to the row mux in the channel of pair 0 (45,
124 to 45, 134, three gates) and 35 um north to ``pred[41]`` at (49, 165).

In ``rtl/window_align.sv`` each 128-bit row line is rotated by
``left_odd`` (8 bytes) and then by ``byte_offset[2]``, ``[1]`` and ``[0]``
(4, 2 and 1 bytes), four 2:1 levels, and the four rows are then selected by
``row_offset`` in a 4:1 mux. These six mux levels were mapped by synthesis
to 6 to 8 AO/OA/NAND gates (400 to 470 ps at SS). Each pred bit takes one
byte lane of all four bank pairs. The fan-out is on the select lines.
``left_odd`` drives 4 x 11 x 8 = 352 mux inputs, ``byte_offset[2]`` 224,
``[1]`` 160 and ``[0]`` 128 across all four pair channels, and
repair_design buffers them with 4 to 5 BUFx2/x3 stages.

Diagnosis
---------

The data path (clock to Q, wires and cells) takes 836 ps of the 907.5 ps
that uncertainty leaves after routing, and 846 ps at placement. It fits
with an ideal clock (+16.7 ps). What fails after the tree is the skew,
because the select registers launch 90 ps after the pred registers capture.
The clock tree stage found the group behind ``u_window.u_s3_gate`` 83.2 ps
early and padded it to the mean with 4 + 1 BUFx12 delay buffers
(``clock_delay*``, about 120 ps). The pred registers behind
``u_window_align.u_gate`` stayed among the earliest (409 ps after routing,
against the tree stage's range of 401 to 537 ps and mean of 463 ps). The
paths into the s3 registers have +401 ps of setup slack (R5 routed), so
that padding bought nothing.

The second cause is that placement is not timing driven. The select fan-out
tree is built along wirelength and zig-zags from the east edge of the banks
to the west channel and back (4 to 5 buffers, 200 to 270 ps), and the pred
registers sit at one corner of the four pairs.

Placement trials
----------------

The trials start from ``build/flow/2_3_scan.odb`` at 4 threads. The
unmodified stages in ``build/window/base`` give R5's placement exactly (WNS
+3.85 ps, TNS 0, hold +11.89 ps, 22,133 um2), so the stages repeat at 4
threads as at 8.

============================ ============= ============== ============= ============ ==========
3_3_place, SS, ideal clock   class A worst class A median class B worst design WNS   area (um2)
============================ ============= ============== ============= ============ ==========
unmodified (R5)              +16.7         +41.4          +93.0         +3.85        22,133
``-timing_driven``           **+95.7**     **+126.6**     +136.8        **+23.68**   21,953
fence, detail place only     +2.4          +24.7          +76.1         +1.20        22,133
============================ ============= ============== ============= ============ ==========

With timing-driven global placement, hold is +11.88 ps and TNS 0. The worst
path of the class has 2 buffers (112.7 ps) instead of 4 (270.9 ps), the
byte rotation of each row moves into its pair's channel (127 cells of set A
are now in pair 2's channel), and the pred registers move to a median y of
143.1 um. The design's worst path is now ``u_quantizer.entry[40]``. Global
placement took 341 s instead of 62 s, scan stitching 9 s and detailed
placement 131 s (139 s before).

A fence (odb region and group) for the 128 pred and six select registers in
the middle of the row gap (x 57.6 to 73.6 um, y 92.8 to 105.7 um, between
the west and east pair channels) made global placement diverge (GPL-0305)
at both 16 x 6.5 and 16 x 13 um. Set only at detailed placement, it moved
the registers but left the shifter where global placement had put it, which
made the class and the design worse. It is not proposed.

Clock tree trials
-----------------

In ``build/window/clk`` the clock tree stage was run on the unmodified
placement (the same database as R5's) with the change below, which leaves
the group of ``u_window.u_s3_gate`` early. That group came up at -83.2,
-93.4, -100.8 and -103.2 ps in the four rounds and was left early each
time. The stage took 465 s. Note that the working tree's
``flow/clock_tree.tcl`` has, since R5, also moved lone memory clock drivers
next to their pins. That is an uncommitted change from elsewhere, and it
leaves the bank paths as they were (set B +31.3 ps in R5, +31.5 ps here).

In ``build/window/tdclk`` both changes were run together, timing-driven
placement followed by the same clock tree stage (395 s). On this placement
the group of ``u_window.u_s3_gate`` was never more than 15 ps early, so the
change did not act, and the figures are those of timing-driven placement
alone after the tree.

=============================== ============== ============== ==============
4_1_clock_tree, SS, placement   R5             s3 gate left   timing-driven
parasitics, propagated clock                   early          placement
=============================== ============== ============== ==============
class A worst                   -81.9          +31.5 (bank)   **+59.6**
class A median                  -38.2          +74.5          **+99.1**
failing of the worst 100        100            0
byte_offset[1] to pred[66]      -81.9          +34.8
  its skew                      -114.3         +2.4
skew of class A, worst path     -114.3         -112.3 (bank)  -61.5
class B worst                   +31.3          +31.5          +97.6
design WNS before clock repair  -289.4         -289.4         -101.1
design TNS before clock repair  -16,724        -12,533        -3,487
registers' clock (ps)           401.1 to 536.5 355.6 to 536.5 402.8 to 545.9
port registers from the mean    -21.3 to +31.0 -19.8 to +31.7 -15.4 to +20.3
=============================== ============== ============== ==============

The design's worst path before clock repair (-289.4 ps) is not of this
class, is the same with and without the change, and is left to clock
repair. With the s3 registers early, the worst of the class is a bank path
(bank clock about 526 ps, pred about 414 ps). Hold at FF with ``scan_en``
free, before hold repair, is +0.6 ps from the select registers (to their
scan successor ``u_quantizer.product_carry_2[33]/SI``, R5 +16.1 ps) and
+13.8 ps into them (R5 -15.9 ps). Setup into their D pins had +401 ps after
routing in R5, so about +300 ps remains.

Proposed fix
------------

1. ``flow/global_place.tcl`` gets ``-timing_driven``. At placement this
   takes the class from +16.7 to +95.7 ps worst and from +41.4 to +126.6 ps
   median, and the design WNS from +3.85 to +23.68 ps with 180 um2 less
   area. Global placement goes from 62 to 341 s. After the clock tree the
   class stays at +59.6 ps worst (R5 -81.9 ps), because of the shorter
   fan-out trees and the smaller skew (-61.5 ps instead of -114 ps), and
   the design's TNS before clock repair drops from -16,724 to -3,487 ps.
2. ``flow/clock_tree.tcl`` leaves the group of ``u_window.u_s3_gate`` early
   instead of padding it to the mean. This acts on the cause of the routed
   failure (skew -90 ps, 5 BUFx12 of padding). Tested alone at the clock
   tree, it takes the class from -81.9 to +31.5 ps worst and from -38.2 to
   +74.5 ps median, with the bank paths unchanged. With (1) it did not act,
   but it keeps the class safe if the group comes out early again.
3. Duplicating the select registers per bank pair in the RTL (four copies
   with a keep attribute) would take two buffer levels off the fan-out. It
   was not tried. Fences for the pred registers are not proposed, because
   global placement diverges and at detailed placement only they hurt.

The two changes are given against commit ``b8aa252``. They also apply to
the working tree, whose ``flow/clock_tree.tcl`` has an uncommitted line
further down::

  --- a/flow/global_place.tcl
  +++ b/flow/global_place.tcl
  @@ -10,7 +10,7 @@
   set_routing_layers -signal M2-M7 -clock M4-M7
   set_global_routing_layer_adjustment M2-M7 0.25
   
  -global_placement -routability_driven -density 0.60
  +global_placement -routability_driven -timing_driven -density 0.60
   
   estimate_parasitics -placement
   report_design_area
  --- a/flow/clock_tree.tcl
  +++ b/flow/clock_tree.tcl
  @@ -77,6 +77,10 @@
   
   set limit 15
   set step 20.0
  +# Groups left early: the stage-3 window registers launch the window read path
  +# (u_window.s3_* to u_window_align.pred, worst class of runs R3 and R5), whose capture
  +# registers stand early, while the paths into them have over 400 ps of slack.
  +set early_kept {u_window.u_s3_gate.u_icg}
   for {set round 0} {$round < 4} {incr round} {
     estimate_parasitics -placement
     lassign [::clock_arrival::measure clk] name pins means
  @@ -102,7 +106,11 @@
       set offset [expr {([tcl::mathop::+ {*}$times] / [llength $times] - $mean) * 1e12}]
       set pin [dict get $group_pins $group]
       if {$offset < -$limit} {
  -      dict set early $group [list $pin $offset]
  +      if {$group in $early_kept} {
  +        puts [format "Clock group %s at %+.1f ps: left early" $group $offset]
  +      } else {
  +        dict set early $group [list $pin $offset]
  +      }
       } elseif {$offset > $limit && [::clock_balance::move_up $pin]} {
         puts [format "Clock group %s at %+.1f ps: one level up" $group $offset]
         incr moved

Not run
-------

- The routed result of either change, which will come from the next full
  run, and clock repair, global route and hold repair after them.
- Timing-driven placement at 8 threads. The unmodified stages repeated at 4
  and 8 threads, but timing-driven placement was only run at 4.
- Both clock tree runs carry the working tree's uncommitted move of memory
  clock drivers, which R5 did not have.
