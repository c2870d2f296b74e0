Early-skip decision engine: plan
================================

The engine decides HEVC skip for every 8x8 coding unit of a CTU row ahead of
motion search. For each 4x4 block it picks a candidate vector from the left
and above contexts, reads the prediction from a reference window held in
eight SRAM banks, transforms and quantizes the residual, estimates its rate,
and adds energy minus lambda times rate into the 8x8 margin. A block whose
margin ends below the per-QP offset, or whose kept levels are all zero, is
skipped. The block is hardened once, flat on ASAP7, and placed four times in
the encoder. It has one clock (``clk``, 937.5 ps), one synchronous reset
(``rst_n``) and two modes, ``func`` and ``shift``.

The ports, streams, function and reset behaviour are specified in the
Interface of the early-skip decision engine. This document covers how the
engine meets them.

Processing order
----------------

A CTU processed alone cannot reach 384 cycles. Each 8x8 block needs its left
and above neighbours' results, so the chain from the top-left block of a CTU
to its bottom-right block is 15 blocks long. With about 20 cycles from a
block's issue to its result, a lone CTU would idle about 60 issue cycles at
each end. We therefore run one wavefront along the whole CTU row, issuing
diagonal ``d = i + j`` after diagonal, eight blocks a diagonal in steady
state, four 4x4 blocks a block.

A block's right neighbour issues 32 cycles after it and its lower neighbour 36
cycles after it, so the wavefront never waits on a result in the middle of a
row. At the ends of a row the diagonals are short and the scheduler waits on
the scoreboard (below). In the middle of a row a diagonal holds blocks of at
most two CTUs, so the engine keeps two CTU parameter sets.

Window ring and fill schedule
-----------------------------

The window is a ring of eight 16-column strips (128 columns) by 128 rows.
Rows are ``-32`` to ``+95`` around the top of the CTU row. The rounded
vector is clamped to -24..+24 horizontally and -32..+32 vertically, and the
column is then clamped into the picture. Pair ``p`` (diagonals ``2p`` and
``2p + 1``) covers block columns ``2p - 7`` to ``2p + 1``, so it reads columns
``16p - 80`` to ``16p + 39``, which is strips ``p - 5`` to ``p + 2``. Eight
strips are therefore enough, and a row needs exactly its own ``4n`` strips.

A strip ``s`` of a row is last read by pair ``min(s + 5, 4n + 3)``. The ring
is managed by credits:

* ``free`` counts ring positions that may be overwritten, 8 after reset.
* The first beat of a strip needs ``free > 0`` and takes one credit. The rest
  of its beats follow without a check.
* When the last block of pair ``p`` reaches the memories, ``free`` grows by one
  if ``p >= 5``, and by one more if ``p = 4n + 3``. Pairs 5 to ``4n + 2``
  release strips 0 to ``4n - 3`` and the last pair releases the last two.
* Strips go into ring positions in order. A row's ring origin is that of the
  previous row plus ``4n`` of the previous row, modulo 8, and strip ``s`` of
  the row sits at position ``(origin + s) mod 8``.
* Pair ``p`` may issue once ``min(p + 3, 4n)`` strips of its row are written.

This is the rule that a strip is written only after the last read of the last
pair that can use the strip it replaces. It has no fill phases: a fill beat is
written at any edge where the memories have no read, if it has its credit. The
last pairs of a row need no more strips, so a row finishes on its own data
even when no further fill arrives (for example at the end of a frame). Fill
beats for the next row go in as the last pairs release their strips, and
into the idle cycles of the short diagonals.

Steady state and row overhead
-----------------------------

In the middle of a row, pair ``p - 1`` releases strip ``p - 6`` when its last
block reads, and pair ``p`` cannot issue until strip ``p + 2`` is in. The 32
beats of that strip fill the memory port for 32 cycles, so a pair takes 64
read cycles and 32 write cycles, 96 in all, and a CTU (four pairs) 384.

To keep the pair at exactly 96 cycles, the write of a strip and the first read
of the next pair meet without a gap. A read leaves the issue stage two cycles
before it reaches the memories, so the scheduler issues the first block of a
pair when the strip it waits for will be complete by then: 30 or 31 beats
written, the rest in the fill buffer, and no block issued in the last two
cycles (so that both memory edges before the read are free for the writes).
The fill buffer holds three beats, which keeps two beats in it while the
stream flows at one beat a cycle.

A row of ``n`` CTUs issues ``256n`` cycles of blocks and writes ``128n`` fill
beats. On top of that come the scoreboard waits of the short diagonals at both
ends, 53 cycles for a 60-CTU row (0.2%), as the workload run measures. The sustained workload
of the testbench measures both figures (``cycles_per_ctu`` and
``row_cycles``).

Scoreboard
----------

A block's decision is made 20 cycles after the block issues: its fourth 4x4
block issues three cycles after the first, and the pipeline below is 17
cycles deep. The predictor takes the latest neighbour's skip flag in the very
cycle that the decision is made, so the scheduler issues block (i, j) only
when its left neighbour (i - 1, j), or for ``i = 0`` its above neighbour
(0, j - 1), issued at least 19 cycles before. In the middle of a row the
neighbours issued 32 and 36 cycles before, so the scoreboard only holds the
short diagonals at the ends of a row.

The result of a block is used 18 cycles after its first window read (the
edge that ends cycle 2 of its first 4x4 block), which is the limit. An RTL
assertion checks this for every block, so no stage can be added between the
window read and the decision without removing one elsewhere.

The scheduler also issues a block only when its four source beats are in the
source FIFO, its CTU is present, and the decision FIFO has an entry for it and
for every block in flight. A CTU is present once its 16 vector beats are in,
or once the next header reaches the head of the descriptor skid, since every
beat ahead of that header has then been decoded. A short vector run thus
leaves some vectors undefined but never stalls the row, even though the next
header waits for the slot of the CTU before, which frees only after this
CTU's blocks have issued.

Pipeline
--------

Cycle 0 is the issue of a 4x4 block.

======= ================================================================
Cycle   Stage
======= ================================================================
0       issue; the predictor has prepared the block's contexts and
        coarse vector in the two cycles before
1       candidate pick on the neighbours' skip flags, rounding, clamp
2       window coordinates to bank addresses, sampled by the memories
3       memory access (218 ps typical, 240 ps with the 10% derate), byte
        select, row rotation, prediction register
4 - 6   residual, squares and energy sum
7 - 9   row pass, column pass for the kept positions
10 - 12 quantizer: absolute value and Booth digits of the scale, four
        compressor levels, final add with the dead-zone offset, shift and
        saturation
13      rate lookup and sum
14 - 16 term = energy - lambda x rate; margin accumulate-and-compare;
        decision
======= ================================================================

The margin loop holds only the adder, the comparison and the first-block
select, and the term is registered ahead of it. Its register is
``u_decide.margin_q``. ``scripts/margin_loop.tcl`` shows on a placed or routed
database that each of its 24 flops feeds back to the group through logic
alone and reports the loop's worst slack at SS (227 ps at placement, run P3).

Memories
--------

Window bank ``k = 2 (row mod 4) + (word mod 2)``, where a word is eight
samples of a ring row and the ring column is ``(16 origin + x) mod 128``. The
bank address is ``8 (row / 4) + (word / 2)``. A 4x4 block at any full-sample
offset touches each bank once. The two banks of one row (``k`` and ``k + 1``)
feed one 16-byte selector, and the four selector outputs are rotated by
``row mod 4``. A fill beat writes the same address in all eight banks,
``8 g + position``.

The context memories hold ``{skip, vec_x[15:0], vec_y[15:0], ref_idx[3:0],
cost[1:0]}`` (39 bits) at address ``{slot[1:0], column[8:0]}``, where column
``8c + (i mod 8)`` runs to 479, and ``slot[2]`` selects the memory. Each
diagonal reads one entry (block row 0, prefetched a diagonal ahead) and writes
one (block row 7). A write waits one cycle if it meets a read.

The memories keep their contents through reset. Their ``ce`` is held low while
``scan_en`` is high, so that shifting never writes them.

Context registers
-----------------

Each block row has two context registers, selected by the parity of the block
column. Block (i, j) reads its left context from row ``j`` at parity
``(i - 1) mod 2`` and its above context from row ``j - 1`` at parity
``i mod 2``, and writes its own at row ``j``, parity ``i mod 2``. With a
single register per row, a pause of 12 cycles or more before a block in rows
1 to 7 would let block (i + 1, j - 1) of the same diagonal overwrite the above
context before block (i, j) reads it.

Reset
-----

``rst_n`` is registered once, and every state register takes its reset value
at an edge where the registered copy is low. The next state of every ready
and of ``dec_valid`` also includes the raw ``rst_n``, so they are low in
exactly the reset cycles and high again in the first cycle after reset, where
an access is accepted normally. Configuration registers, the vector store and
the memories have no reset.

The RTL's assertions check invariants of functional operation, so they are
off while ``scan_en`` is high and from a shift until the registered reset
has been low, since a shift loads every register with chain data.

Test and clocks
---------------

Every flop is a scan flop on one of eight balanced chains, stitched by
placement from ``scan_in`` on the west edge to ``scan_out`` on the east edge.
Each chain takes an eighth of the flops, in a band of the core from south to
north, and runs through it in five strips. Once the clock tree is built, each
chain keeps its flops, and its first and last flop, but takes them leaf by
leaf of the tree (``flow/scan_restitch.tcl``), so that most shift paths join
two flops on the same clock leaf and need no hold buffer. The leaves are
visited depth first along the tree, later siblings first, and the flops of a
leaf nearest first. A shift path between two leaves then shares the deepest
clock buffer it can, which is what common path pessimism removal credits
against the 5% derate. A clock net that drives flops and further buffers
gives its own flops first. On release 1.1's clock tree the changes of leaf
fell from 9,741 to 1,870, and the clock nets that the two ends of such a step
share rose from 12.0 (release 1.1's order, by the leaf that the chain reaches
first) to 14.9 on average. The flop-to-flop length is 67,551 um, against
59,373 um in release 1.1 and 22,441 um before the restitch.
The scan ports stand in the RTL, with ``scan_out`` tied low, and scan is
inserted after synthesis. Clock gates are ICGx1 cells behind ``clock_gate``,
one for each pipeline stage group, FIFO and configuration bank, with the test
enable tied to ``scan_en``. The tree is built from the ``clk`` pin, and every
memory clock pin (25 fF) is a sink that the tree builder balances with the
registers. Memory clocks must arrive within 30 ps of the registers' mean at
every corner, and the clocks of registers on port paths within 46.875 ps (5% of
the period).

The tree builder balances the branches behind clock gates only coarsely, so
the clock tree stage balances them after the tree (``flow/clock_tree.tcl``
and ``flow/clock_balance.tcl``), measured at the slow corner:

- each clock gate, each memory and the root of the ungated registers' tree is
  a group; an early group gets buffers in front of its clock pin, and a late
  one is moved one level up its branch, onto the net that feeds its clock
  buffer, never past a clock gate;
- then each memory is brought within 10 ps of the mean;
- then each register on a port path still more than 20 ps off is moved, or,
  where the leaf buffer's registers are off as a whole, that buffer's input.

Global routing repeats the last two steps on its own parasitics, since routes
move arrivals by up to 10 ps. After detailed routing, the ECO stage
(``flow/eco.tcl``) reads the extracted wires at the slow, fast and typical
corners and, before it repairs slew, setup and hold, gives each memory more
than 25 ps early delay buffers, gives each group of clock pins whose slew at
the typical corner is over 54 ps (sign-off's limit is 60 ps) a buffer at its
centre, and moves each port register more than 40 ps off the mean. On the
third pass the clock pins over 54 ps were two memory clock pins 30 and 52 um
from their delay buffers and two registers 36 um from their leaf buffer; the
wire, not the driver, sets their slew, which is nearly equal at all three
corners.
The ECO runs twice, the second round on the first round's extraction, since the
first round's new clock buffers and wires move hold by several ps once
extracted (run R7). Each round drops the non-default rule from the clock nets
that keep their wires, which the router would otherwise read back as spacing
markers (run E1), and keeps it on the clock nets that it routes again, new
ones included.
``scripts/clock_report.tcl`` reports insertion delay, spread, the memory
clocks and the port registers on the final database, and fails on a memory
more than 30 ps, or a port register more than 46.875 ps, from the mean.

Hold margin
-----------

The constraints give hold a 10 ps uncertainty, minimum input and output delays
of 0 counted from the register nearest the registers' mean clock arrival, 5%
OCV on cells and wires (10% on the memories) and the memories' 50 ps Liberty
hold time. None of these changes here. On top of them the block keeps 5 ps of
hold at FF, alone and extracted, in both modes, so that the top level's clock
does not have to be exact.

We set the margin to the larger of 5 ps and the worst loss of flat timing plus
1 ps. In run F1 the four copies of release 1.1's flow were timed flat in the
trial top, behind top clock latencies of 80 to 198 ps at FF, and compared with
the block alone endpoint by endpoint. No endpoint inside a copy lost more than
0.01 ps. The top's clock path is common to every path inside a copy, so CRPR
gives its derate back, and the copy's first clock buffer is shared too. The
margin is therefore 5 ps. It was shown for ``clk`` slews from 12 ps (F1's top)
to 30 ps (the BUFx4 that sign-off puts on ``clk``). A slower edge at the pin
was not timed.

Each repair stage works to a margin of its own.

=============== ============= ============ ==================================================
Stage           Setup margin  Hold margin  Reason
=============== ============= ============ ==================================================
clock repair    5 ps          8 ps         placement estimate, repaired again at global route
global route    27 ps         13 ps        95th percentile of the estimate's optimism (C3)
ECO rounds      3 ps          5 ps         the block's margin, on the extraction
swaps           3 ps          5 ps         the block's margin, on the extraction
=============== ============= ============ ==================================================

The flow estimates parasitics as in release 1.1, with the same fitted layer
RC, so run C3's correlation still stands. Trial T1 carried the block's margin
at global route too (18 ps), and found 8,704 endpoints to repair where 13 ps
finds about 1,850. Its repair had not ended after 25 minutes, so the margin is
left to the ECO. The ECO first swaps cells to slower flavours up to 7 ps, which
moves no wire, and then repairs the rest with buffers to 5 ps.

Hold is repaired with the RVT hold cells ``HB1xp67`` to ``HB4xp67``, which the
platform's list of cells to avoid bars with every other ``*xp*`` cell. They are
freed for each hold repair only (``flow/hold_repair.tcl``), and the resizer
takes ``HB4xp67``, which gives about 34 ps at FF for 0.102 um2 against 11 to
15 ps for 0.073 um2 from ``BUFx2``. A hold cell adds about 80 ps at SS, which
some paths cannot take in setup (``scan_en`` into ``SE`` in trial T1), so
``BUFx2`` repairs what the hold cells leave. Setup and slew repair and the
flavour swaps keep to the stock list.

Size
----

The requirements estimate the block at about 50,000 placed cells. Run R5, at
``KEPT_COEFFS`` = 6, the smallest value the architecture accepts, synthesized
58,850 cells and placed 72,491 in its final layout. Both are counted as
``flow/finish.tcl`` counts "Cells", without the ten memories, the fill cells
(485,800 in the final layout, none of them decap cells) and the 6,070
``TAPCELL`` cells, which serve as taps and end caps. The synthesis log's
58,860 includes the memories. The tables below come from
``scripts/cell_growth.py``, run on R5's synthesized netlist and its database
after each stage::

    openroad -python -exit scripts/cell_growth.py build/flow/1_synth.v \
      build/flow/2_1_floorplan.odb build/flow/2_3_scan.odb \
      build/flow/3_2_scan_chains.odb build/flow/3_3_place.odb \
      build/flow/4_1_clock_tree.odb build/flow/4_2_clock_repair.odb \
      build/flow/5_1_global_route.odb build/flow/5_2_detail_route.odb \
      build/flow/5_3_eco.odb build/flow/final.odb

The synthesized netlist is flat. Registers, clock gates and memories keep
their unit in their names, but gates do not, so we count a gate to the unit
whose registers, clock gates or memory pins it drives through logic. Gates
that drive more than one unit are listed by the units they serve. Area is
that of the synthesized cells with flops before the scan swap, and the
memories add 12,391.9 um2. The requirements give a figure for the whole block
only, so there is no earlier estimate per unit to compare with.

=========================== ================================= ====== ====== ==========
Unit                        Contents                          Cells  Flops  Area (um2)
=========================== ================================= ====== ====== ==========
``u_quantizer``             dead-zone quantizer, rate lookup  10,030    625    1,283.4
``u_predictor``             candidate vectors, contexts        6,895    753      876.2
``u_transform``             4x4 transform, kept positions      6,381    581      857.3
``u_residual``              residual and energy                5,862    663      764.2
``u_desc``                  descriptor port, two CTU slots     5,685  4,281    1,412.7
``u_config``                rate table, skip offsets           5,051  1,385      723.8
``u_window``                fill buffer, bank addresses        4,623  1,574      696.2
``u_src``                   source FIFO                        3,358  1,164      521.3
``u_window_align``          prediction select                  2,917    138      278.8
``u_dec``                   decision buffer                    2,862    588      370.0
``u_decide``                term, margin and decision          2,013    230      266.7
``u_scheduler``             issue control                        984    161      126.4
``u_rate``                  rate sum                             286     42       39.2
``u_context``               context memory access                235     85       36.8
top level                   registered reset                       1      1        0.3
output ports                inverters and scan-out buffers        73      0        3.4
multi-unit gates            u_context, u_dec                     845      0       76.9
multi-unit gates            u_config, u_desc                     392      0       29.6
multi-unit gates            u_context, u_dec, u_predictor        160      0        7.3
multi-unit gates            other sets of units                  197      0       14.5
total                                                         58,850 12,271    8,385.0
=========================== ================================= ====== ====== ==========

Storage that the plan keeps in registers takes 7,392 of the 12,271 flops,
counted by register name in the same netlist. The largest parts are the
vector store of the two CTU slots (3,584), the window fill buffer (1,536),
the per-QP skip offsets (1,248) and the source FIFO (1,024).

From synthesis to the final layout the block grows by 13,641 cells. The next
table gives the change at each stage by kind of cell, which
``scripts/cell_growth.py`` tells apart by instance name and master:

- tie cells (``TIELO``)
- port buffers from ``buffer_ports`` (``input*``, ``output*`` and the buffer
  of ``scan_en``)
- the chains' scan port buffers (``scan_in_buffer_*``)
- the tree builder's buffers (``clkbuf_*``), dummy loads (``clkload*``) and
  macro tree delay buffers (``delaybuf_*``)
- clock net repair (``wire*`` and ``max_length*`` on clock nets)
- clock balancing buffers (``clock_delay*``)
- the ECO's clock slew buffer (``clock_slew*``)
- hold buffers (``hold*``)
- slew, capacitance and wire length repair (``wire*``, ``max_length*`` and
  ``load_slew*`` on signal nets)
- setup repair (``rebuffer*``, since R5 has no ``split*`` or clone cells)

Sizing and the scan swap change masters only, and detailed routing and the
final stage add nothing.

======================== ========= ========= ====== ========= ====== ====== ====== ====== ======
Kind                     Synthesis Floorplan Scan   Placement Clock  Clock  Global ECO    Final
                                             chains           tree   repair route
======================== ========= ========= ====== ========= ====== ====== ====== ====== ======
synthesized cells           58,849                                       -1     -3        58,845
tie cells                        1       +17     -8                                           10
port buffers                            +830                                                 830
scan port buffers                                +8                                            8
clock tree buffers                                            +1,550                       1,550
clock tree dummy loads                                        +1,109                       1,109
clock tree delay buffers                                         +47                          47
clock net repair                                                +123                         123
clock balancing                                                  +98           +10     +2    110
clock slew buffers                                                                     +1      1
hold buffers                                                         +7,916   +269   +322  8,507
slew and wire repair                                   +1,206     -4           +96    +38  1,336
setup repair                                                             +3    +12            15
cells after the stage       58,850    59,697 59,697    60,903 63,826 71,744 72,128 72,491 72,491
======================== ========= ========= ====== ========= ====== ====== ====== ====== ======

The scan chains take over the output buffers of ``scan_out`` and remove
their eight tie cells. The restitch after the tree leaves four repair buffers
without load on the old chain nets, and these are removed. The tree builder's log
accounts for the dummy loads (CTS-0207 "Dummy loads inserted", 1,109 over 79
clock nets). With the builder's buffers, the macro tree's delay buffers and
the clock net repair buffers, the clock tree comes to 2,829 cells.

Hold buffers are the largest kind, 8,507 cells or 62% of the growth. Note that
the resizer's summary at clock repair (RSZ-0032) reports 513 and 705 hold
buffers for its two passes, while the placer counts 71,040 cells after the
first pass, 7,214 more than the tree's 63,826 (three of them setup repair
buffers). The database holds 7,916 hold cells after the stage, and the counts
here are the database's. In the final database the script traces each chain
of hold buffers back through buffers and inverters to its source, and forward
through logic to the pins it reaches.

=================== ============================== ============
From                To                             Hold buffers
=================== ============================== ============
``fill_data`` pins  register D                            2,410
``desc_data`` pins  register D                              580
``src_data`` pins   register D                              565
other input ports   register D, SI or SE                     43
register            next register's SI (shift)            2,434
register or logic   memory input                          1,293
register or logic   register D                              940
register            pins of more than one kind              242
total                                                     8,507
=================== ============================== ============

Four things make the count large.

- Hold is repaired at the slow and fast corners together, and the fast corner
  decides. Every hold path that the clock repair stage reports is at the fast
  corner, where a ``BUFx2`` hold buffer that drives another small cell adds
  11 to 15 ps. The margins are 8 ps at clock repair, 5 ps at global routing
  and 3 ps in the ECO, on top of the constraints' 10 ps hold uncertainty.
- Hold is repaired with ``scan_en`` free, so the shift paths count. A shift
  path runs from one flop's QN straight into the next flop's SI, and after the
  restitch 1,893 of the chains' steps still change clock leaf. At clock repair
  the fast corner's register arrivals spread from 242.4 to 340.7 ps, and the
  log's example has its launch clock at 229.5 ps and its capture clock at
  333.9 ps, which took six hold buffers.
- The memories' Liberty hold time is 50 ps ("library hold time 50.00" on the
  ``wd_in`` paths into the window banks), so the write data from the fill
  buffer needs buffers that a register would not.
- The input streams' minimum input delay is 0, counted from the register
  nearest the registers' mean clock arrival. Every register that takes a data
  pin and is clocked later than that register needs the difference in delay,
  about 4.6 buffers on each of the 768 data pins.

A timing run of R5's final layout on its extraction at FF shows a typical
input path. The input delay counts from ``u_config.offsets[1092]``, the
register nearest the mean, and the capturing register of the fill buffer is
clocked 52 ps later, so the path carries four hold buffers before its port
buffer and two after it::

               9.47    0.53  248.80 ^ u_config.offsets[1092]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                       0.00  248.80 v input external delay
       0.60    4.91   11.65  261.78 v hold10139/Y (BUFx2_ASAP7_75t_R)
       0.60    4.90   11.51  273.29 v hold4137/Y (BUFx2_ASAP7_75t_R)
       0.86    5.52   11.88  285.17 v hold2642/Y (BUFx2_ASAP7_75t_R)
       0.64    4.99   11.83  297.00 v hold4138/Y (BUFx2_ASAP7_75t_R)
       0.47    4.28    9.55  306.55 v input521/Y (BUFx2_ASAP7_75t_L)
       0.46    4.60   11.10  317.65 v hold4139/Y (BUFx2_ASAP7_75t_R)
       1.85    8.11   13.17  330.82 v hold2643/Y (BUFx2_ASAP7_75t_R)
               8.12    0.11  330.93 v u_window.g_fill_entry[2].stored[446]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
              11.60    0.77  300.80 ^ u_window.g_fill_entry[2].stored[446]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      10.00  310.80   clock uncertainty
                       4.84  315.64   library hold time
                              15.29   slack (MET)

The size estimate for this design is therefore about 72,500 placed cells
(72,491 in R5), of which 58,850 come from synthesis. The 13,641 cells added in
implementation are 8,507 hold buffers, 2,829 cells of the clock tree and its
net repair, 1,336 slew and wire repair buffers, 830 port buffers and 110 clock
balancing buffers. The other 29 are the tie, scan port, setup repair and
clock slew cells, net of four synthesized buffers that repair removed.

Floorplan
---------

The outline was derived from the measured area at 54% utilization and a
1.3:1 aspect ratio, long side east-west, and frozen at RTL freeze. The
floorplan stage now takes the die as given and stops (FLW-0005) when the
netlist would take more than 55% of the core at the start of placement, since
no run has started above 54.1% and run R6 grew to 57% through repair. At the
synthesis of run P3:

================================== ==========================
Item                               Area (um2)
================================== ==========================
eight 256x64 memories              5,618
two 2048x39 memories               6,774
standard cells, flops at scan size 9,324
taps                               177
core at 54.04%                     40,515
================================== ==========================

The die is 234.468 x 180.360 um and the core is inset by 2.16 um on every
side (230.148 x 176.040 um). The context memories stand 166.6 um tall, so the
core height leaves them 9.4 um. They fit upright as long as cells and taps
take at least 7,092 um2; they take 9,501 um2. A memory is never rotated by 90
degrees, which the process does not allow. If a later synthesis fell below
the threshold, a larger ``KEPT_COEFFS`` would be chosen.

The eight window memories form four pairs in two rows on the west side, 15 um
from the west core edge. In each pair the left memory is mirrored (MY), so
both pin edges face a 15 um channel that holds the pair's byte selector and
fill lanes. The rows are 30 um apart around the keep-out's centre, and the
row rotation and prediction register sit in that gap. The keep-out (20 x 20
um, centred 40% from the west and 55% from the south edge of the die) is a
hard placement blockage with an obstruction on M1 to M4, and the rows under it
are cut. A corridor for the monitor's wires runs from the keep-out to the
block's north edge over the upper east bank, as described in the
Integration notes. The context memories stand unmirrored with their pins facing west,
flush with the south core edge, the second against the east core edge, with a
15 um channel between them.

Pins sit on M4 at the die edge. On the west edge, from north to south: the
source stream, the window fill (its 512 data bits around ``fill_valid`` and
``fill_ready``, beside the window memories), then the descriptor stream,
``rst_n``, ``scan_en`` and ``scan_in``. Each group takes a stretch of the edge
in proportion to its pins, about 0.22 um a pin. The decision stream and
``scan_out`` are on the east edge, and ``clk`` on the south edge.

Power grid
----------

VDD and VSS run as M1 and M2 rails on every row, M5 and M6 straps at a 5.4 um
pitch, M7 straps at 10.8 um, and M8 and M9 straps at 21.6 um, which are the
block's supply pins for the top level. The memories join the grid from their
M4 pins through M5. Rails stop at the keep-out, because its rows are cut, and
nothing else on M1 to M4 enters it. The memories' own grid has a halo of
2.1 um, a little less than the rows' cut of 2.16 um: with 2.16 its edge fell
on the VSS rail above the lower row of window banks, which then had no via
stack for 43.2 um and dropped 2.51% in run R3. The vias between M6 and M7 and between M8
and M9 are placed at a cut pitch of 78 and 114 nm, which the rule deck needs.
The limit on static drop is 2% for each rail, to be shared with the top
level's own drop. Fed over the block's M9 pins at the workload's power, the
block's own drop is 1.15% (8.1 mV, sign-off run of R1); R3 read 1.16% on
VDD and 2.51% on VSS, on the rail without via stacks. The rule deck finds
nothing in the grid beyond the stock blocks' rules.

Parasitic estimate and repair margins
-------------------------------------

The stages before routing repair on OpenROAD's estimate. For global routing
it takes each route segment's layer RC (``set_layer_rc``) and each via's cut
resistance, and it ignores ``set_wire_rc``, which only serves placement
estimates. The layer RC is ``flow/wire_rc.tcl``, a least-squares fit of the
OpenRCX extraction of run R5's routed layout against each net's routed length
per metal and vias per cut (``scripts/rc_correlation.tcl``, run C3). The
extraction's resistance is linear in length and vias to 0.1%, and half of it
is in the vias. The platform's values had M2 55% too resistive (M3 16%, M4
13%) and the capacitance per um within -6% to +11%.

The wire RC in the same file is the fitted layer RC averaged over the routed
length, vias included:

=========== ================= ===============
Nets        R (kohm per um)   C (fF per um)
=========== ================= ===============
signal      0.0500            0.1774
clock       0.0486            0.1771
=========== ================= ===============

The clock tree and clock repair stages still set the clock wires to M5
(``set_wire_rc -clock -layer M5``, now the fitted M5), as before. The tree
builder sizes its long trunks with that value, and the file's average is
dominated by the vias of short leaf nets.

Correct layer values do not make the estimate exact. A fresh global route of
R5's placement, estimated with them, still differs per endpoint from the
extraction of the same layout. Nets under 5 um carry 57% more capacitance in
the estimate, which makes its clock 10% late. The wire delay of long nets to
the far sink is about a third longer in the routed trees than in the
estimate's, and single nets are routed up to twice as long by the detailed
router as by the global router.

The repair therefore keeps a margin equal to the 95th percentile of the
estimate's optimism (estimated minus extracted slack) over the worst 200
extracted endpoints with the fitted RC. This is 26.6 ps for setup at SS and
12.9 ps for hold at FF, so the global route and earlier stages repair setup
to 27 ps and hold to 13 ps instead of 3 and 5 ps. R5, repaired to 3 and 5 ps,
ended 38.2 ps (setup) and 16.1 ps (hold) below its estimate after
extraction. The margins leave the endpoints beyond the 95th percentile to the
ECO stage, which times the extraction.
