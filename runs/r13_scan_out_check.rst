R13: R12's layout rebuilt, with the bench judging scan_out
===========================================================

No bench run read ``scan_out``. The formal checks of sign-off (``equiv``,
``rtl``) leave it out, since the RTL ties it low and the final netlist drives
it from the chains, so an RTL whose ``scan_out`` was tied to 1 in bit 0
passed every test in CI.

Commit c62f3fb makes the ``scan_shift`` run judge it. The run's sixth and
last shift now lasts 2,560 cycles in place of 200 to 1,000. After the first
reset, each ``scan_out`` bit must either stay low in every cycle (the RTL and
the synthesised netlist, which the Interface's port table describes as low
in the RTL) or follow its ``scan_in`` bit through the last shift at one fixed
delay of at most 2,048 cycles, inverted or not (the final netlist, whose
scan flops invert). A run whose last shift does not give 2,560 samples
fails, and so does X or Z on ``scan_out``.

Seen, with ``tb/run_bench.sh --test scan_shift``:

- the RTL passes, also from a random start (``--random-start``);
- the RTL with ``scan_out`` tied to ``8'd1`` fails with "scan_out[0] is
  neither low nor scan_in[0] delayed by at most 2048 cycles";
- a copy of the RTL whose ``scan_out`` ends eight stand-in chains of 1,533
  and 1,534 inverting flops passes, and the run finds those lengths and
  polarities (a probe of the check, not committed).

``make bench-mutants THREADS=6`` passes: coverage 875 of 875 lines and 183
of 183 branches, mutants 30 of 30 and 20 of 20 in control logic (the same
figures as R12's sign-off; the draws were not compared mutant by mutant). ``.ci/run`` on a
clean clone of c62f3fb with an empty HOME and ``THREADS=6`` passed in
15 min 6 s.

The run
-------

R13 is ``make final views THREADS=8`` from an empty build folder in a clean
clone at commit ff5a72c, on a machine other than R12's, then, after a
``git pull`` to c62f3fb, ``make signoff RECORD=1 THREADS=8`` in the same
folder, which rebuilt no stage (the bench is not an input of any stage).
The RTL, flow and constraints are R12's. The stages took 11,155 s, 5,399 s
of it in detailed routing (R12: 10,210 s and 4,772 s); placement and the
clock tree ran beside ``.ci/run`` for about 15 minutes.

The stages' figures equal R12's line for line::

  3_3_place: worst slack max 3.04, worst slack min 11.93
  Leaf changes after the restitch: 1856, flop to flop 68555 um
  5_1_global_route: worst slack max 10.77, worst slack min 13.00
  5_2_detail_route: Router violations at the end: 0
  5_3_eco: setup 20.9 ps, hold -2.3 ps (scan_en free), 12 slew or capacitance misses
  5_4_eco: setup 20.5 ps, hold 4.4 ps (scan_en free); ECO router, changed nets: 0 violations
  5_5_vt_swap: Before the swaps: setup 20.5 ps, hold 5.1 ps (scan_en free)

The views that ``make views`` wrote (the abstract LEF and the Liberty
models at SS, TT and FF) are byte for byte the ones committed from R12
(``cmp`` on each of the four files), and ``make signoff RECORD=1`` wrote
runs/signoff.csv with R12's values unchanged. So R12's layout repeated on a
second machine and checkout at eight threads, as far as its views and
sign-off figures show; the two final databases were not compared directly,
since R12's is gone.

Sign-off
--------

``signoff`` gave SIGNOFF PASS, 29 groups passed, none failed (excerpt in
runs/r13_signoff.txt)::

  setup/func/SS   0.020588 ns, u_src.source[112]$_DFF_P_/QN to u_residual.magnitude_1[114]$_DFF_P_/D
  hold/func/FF    0.00512 ns; hold/func/SS 0.026613 ns; hold/func/TT 0.017949 ns
  gatesim         22 of 22 items passed
  SIGNOFF PASS skip_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

In gatesim the new check ran on both netlists, from three random starts and
from all ones. On the final netlist, seed 1::

  scan_out[0] follows scan_in[0] 1533 cycles later, inverted
  scan_out[1] follows scan_in[1] 1534 cycles later
  ... (bits 2 to 7 the same as bit 1)

and on the synthesised netlist every bit is "low in every cycle after the
first reset". Chain 0 holds 1,533 flops and the others 1,534, as the scan
flush reports. The project's own checks, run inside ``make signoff``, all
pass: the four-state reset check, the scan flush (8 chains, 12,271 flops),
the margin loop, the floorplan check and the clock report.

Not done
--------

- R13 is again a layout built by ``make final views`` and signed off later
  in the same folder, not one ``make signoff RECORD=1`` from an empty
  folder at one commit.
- The check's bound of 2,048 flops a chain is the bench's own constant. A
  layout with a longer chain fails the run, which then has to be changed.
