R12: the descriptor port and assertion mend, laid out and signed off
====================================================================

Two RTL defects were found at the ports. A CTU other than the first of its
row that was sent with fewer than 16 vector beats stalled the engine, and
the RTL's assertions fired while ``scan_en`` shifted the chains in
mid-traffic.

The first came from ``desc_unit``, which closed a slot's vector run only
when the next header was taken. A header is taken only when its slot is
free, and the slot of CTU c holds CTU c - 1 until that CTU's last block,
which issues after CTU c's first block. So CTU c waited for its own header
to be taken, and the row stopped at its first block: with the second CTU of
a row given 8 beats, 36 of 192 decisions came out and then every ready
stayed low. Commit 08765c1 closes the run as soon as a header reaches the
head of the descriptor skid, since every beat ahead of it has then been
decoded. The second came from the assertion enables, which were ``rst_n``
and the registered reset only, while a shift loads every gated register
each cycle. The assertions are now also held off by a register that
``scan_en`` clears and the registered reset sets again.

The bench gained two runs (commit cb955da): ``short_vectors`` (a second,
last and middle CTU with 8, 5 and 0 vector beats, every defined field
checked through the model's unknown marking, and every later CTU and row in
full) and ``scan_shift`` (six shifts of 200 to 1,000 cycles near row ends,
each followed by a reset and a full replay). On the RTL before 08765c1 the
first stops at block (8, 0) after 36 decisions, through the bench's silence
watchdog, and the second at the window store's assertion "window read of a
strip that is not complete" in its fourth shift; on 08765c1 both pass, also
from random starts.

The run
-------

R12 is ``make final views THREADS=8`` from an empty build folder in a clean
clone at commit 08765c1, then ``make views-commit`` (commit c00de16) and
``make signoff RECORD=1 THREADS=8`` in the same folder, which rebuilt no
stage. Synthesis gives 58,790 cells (58,850 before the mend). The stages
took 10,210 s in all, 4,772 s of it in detailed routing, with nothing else
of size running beside them::

  3_3_place: worst slack max 3.04, worst slack min 11.93
  Leaf changes after the restitch: 1856, common clock nets per change 13.87 on average, flop to flop 68555 um
  5_1_global_route: worst slack max 10.77, worst slack min 13.00, overflow 0 / 0 / 0
  5_2_detail_route: violations 21666, 2886, 1892, 102, 0
  5_3_eco: setup 20.9 ps, hold -2.3 ps (scan_en free), 12 slew or capacitance misses
           Inserted 32 hold buffers; ECO router, changed nets: 0 violations
  5_4_eco: setup 20.5 ps, hold 4.4 ps (scan_en free); Inserted 2 hold buffers; 0 violations
  5_5_vt_swap: Before the swaps: setup 20.5 ps, hold 5.1 ps (scan_en free)

Placement came out at +3.04 ps, where the same flow had placed release
1.1's netlist at +8.75 ps, and global route's setup repair stopped at
+10.77 ps against its 27 ps margin, on the path from ``u_src.source`` into
the residual's magnitude through a chain of ``MAJx2`` cells. Setup
recovered to +20.9 ps on the extracted wires. The restitch kept all 12,271
flops on the chains, as commit 8697bfe intended.

Sign-off
--------

``signoff`` gave SIGNOFF PASS, 29 groups passed, none failed (excerpt in
runs/r12_signoff.txt)::

  setup/func/SS   0.020588 ns, u_src.source[112]$_DFF_P_/QN to u_residual.magnitude_1[114]$_DFF_P_/D
  hold/func/FF    0.00512 ns, u_window.g_fill_entry[2].stored[43]$_DFF_P_/QN to u_window.g_bank[0].u_bank.u_macro/wd_in[43]
  hold/func/SS    0.026613 ns; hold/func/TT 0.017949 ns
  gatesim         22 of 22 items passed (both new runs on the synthesised and final netlists)
  mutants         30 of 30 caught; 20 of 20 in control logic
  coverage        875 of 875 lines, 183 of 183 branches
  SIGNOFF PASS skip_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Hold at FF is 5.12 ps beyond the 10 ps uncertainty, which meets the block's
5 ps margin (Hold margin in the plan) in both modes.

Own checks
----------

Inside ``make signoff`` the floorplan check failed with "chain 0 forks or
ends after 0 flops", while the scan flush passed all eight chains with all
12,271 flops. The check followed only ``BUF`` cells from ``scan_in`` to the
first flop, and every chain's first step now holds an ``HB4xp67`` hold cell.
R11's floorplan failure, with the same line, has the same cause as well as
its nine lost flops. Commit 21b10f0 lets the check follow hold cells: on
R12's final database it passes (8 chains of 1,533 to 1,534 flops), and with
the hold cell after ``scan_in[3]`` cut in a copy of the database it fails
with "chain 3 forks or ends after 0 flops". ``make own-checks`` at 21b10f0
on R12's layout then passed all five: the four-state reset check, the scan
flush, the margin loop, the floorplan check and the clock report.

Against release 1.1 and R11
---------------------------

R8 was the release 1.1 run. Its database is gone, so its hold buffer count
is R10's, the same flow rebuilt.

================================ ===================== ===================== =====================
Item                             R8 / R10              R11                   R12
================================ ===================== ===================== =====================
setup, SS                        +27.3 ps              +26.0 ps              +20.6 ps
hold, FF / SS / TT               +1.05 / +20.2 / +12.0 +2.5 ps (FF)          +5.12 / +26.6 / +17.9
hold buffers                     7,971 (R10)           3,205                 3,174 (3,163 HB4xp67)
placed cells                     70,143                65,329                65,373
cell area                        10,536.7 um2          10,281 um2            10,286.8 um2
power, workload at TT            59.62 mW              59.295 mW             59.20 mW
wire, final                      460,166 um            462,340 um            460,528 um
static drop, VDD / VSS           1.05% / 0.93%         1.06%                 1.11% / 0.93%
port skew, SS                    28.3 ps               30.5 ps               25.0 ps
clock slew, TT                   53.1 ps               --                    50.3 ps
registers' clock, SS             460.1 ps mean         457.3 ps mean         414.9 ps mean, 359.0 to 496.2
registers' clock, FF             274.5 ps mean         272.6 ps mean         247.6 ps mean, 211.7 to 295.4
memory clocks, SS                -12.4 to +10.2 ps     --                    -20.0 to +18.5 ps
SLVT share                       6.6%                  --                    5.9%
chain steps that change leaf     1,866 (R10)           1,867 (9 flops lost)  1,856
router's final count             0, 0, 0               0, 0, 0               0, 0, 0
detailed route time              1 h 8 min             1 h 54 min            1 h 20 min
================================ ===================== ===================== =====================

Hold buffers by group in R12 (``scripts/cell_growth.py``): register to
memory write data 884, register to register D 521, fill data 512, shift
paths into SI 403, logic to memory write data 289, logic to register D 264,
source data 128, descriptor data 116, ``scan_en`` 16, other 41.

Setup at SS is 6.7 ps below R8's. Placement's slack on the new netlist was
already 5.7 ps below release 1.1's, and the worst path at sign-off is the
one that global route could not repair, from the source FIFO into the
residual's magnitude. Why placement came out lower was not looked into.

Integration trial and flat timing (run F2)
------------------------------------------

``make integration`` on the committed abstract, which R12 left unchanged,
and ``make flat-timing LAYOUT=build/flow`` on R12's final netlist and SPEF
ran after sign-off at commit 530c8d9, whose trial top balances its port
registers to R12's register clock (414.9 ps at SS) in place of release
1.1's 460.1 ps. Both passed::

  Monitor wiring: 32 nets, 0 overflows, 0 violations
  Integration trial: PASS
  Port registers west (SS, extracted after the trim): mean clock -3.8 ps from the copy's registers at 414.9 ps after its pin
  Port registers east (SS, extracted after the trim): mean clock +7.6 ps from the copy's registers at 414.9 ps after its pin
  Endpoints fast func u_engine_0 hold: 22504 compared, losing over 1 ps 0, over 2 ps 0, over 5 ps 0
  Worst fast func u_engine_0 hold: -0.01 ps at u_desc.g_slot[1].g_vector[9].stored[110]$_DFF_P_/D, flat 41.55 ps
  Flat timing at slow: PASS
  Flat timing at fast: PASS

Inside every copy, in both modes at SS and FF, flat timing equals the block
alone within 0.01 ps at every endpoint, as in F1, with the top's clock
arriving at the copies' ``clk`` pins with a slew of 9.2 ps at FF and
14.9 ps at SS (11.7 and 23.2 ps alone). At the ports the views are again
optimistic. In hold the port paths timed flat are worse than with the views
by 9.0 to 20.4 ps at FF and by up to 39.6 ps at SS, and in setup by up to
27.2 ps at FF and 54.1 ps at SS. The stand-in top's registers that capture
``dec_data`` miss hold flat by up to 21.0 ps at FF and 34.6 ps at SS, since
the stand-in top has no hold repair of its own (with the views they read
-0.55 ps at FF).

What was not run
----------------

No second run repeated R12, so whether another checkout gives the same
layout was not shown for these stages. The trial top is a stand-in with no
logic of its own, and crosstalk was not timed. Sign-off's DRC read 92 of
the die's 456 windows, and 48,443 markers in 17 rules that stock blocks
break too were not judged.
