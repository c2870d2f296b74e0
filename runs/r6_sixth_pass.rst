R6: sixth pass, closure before the ECO
======================================

Run R6 was started from an empty flow folder at commit ``97d61d7`` with
``make final THREADS=8``. Against R5 it brings five changes, each from a
record of R5's layout: timing-driven global placement and the window's
stage-3 clock group left early (run C4), a memory's lone clock driver placed
at its pin, the layer RC fitted to R5's extraction with global-route repair
margins of 27 ps (setup) and 13 ps (hold) from the estimate's measured
optimism (run C3), and routing stages that fail on any violation left by
the router. While it routed, the VT-swap stage (``flow/vt_swap.tcl``,
commit ``0a64b44``) was added after the ECO, so the run's own ``make final``
stopped at the finish stage, which then wanted that stage's database, and a
second ``make final`` ran the VT swaps and the finish. Every stage before
them had the same inputs at both commits.

Stages before routing
---------------------

========================== ================================ ================================
Stage                      R5                               R6
========================== ================================ ================================
global placement           62 s, not timing driven          330 s, timing driven
placement                  WNS +3.85 ps, hold +11.89 ps,    WNS +7.49 ps, hold +12.03 ps,
                           22,133 um2                       22,021 um2 (fitted RC)
clock tree                 registers 401 to 537 ps (SS)     registers 394 to 553 ps (SS);
                                                            memories -12.6 to +9.4 ps
clock repair               setup +5.88, hold +5.07 ps       setup +9.38, hold +7.20 ps;
                                                            409 hold buffers in the log
global route               setup +3.00, hold +5.00 ps       setup +27.34, hold +12.95 ps;
                           (margins 3 and 5 ps)             (margins 27 and 13 ps); 655
                                                            hold buffers; no overflow,
                                                            usage 16.1%; 23,187 um2 (913 s)
detailed route             6,719 s, 0 violations, wire      7,398 s, 0 violations (22,459,
                           540,667 um                       2,936, 1,906, 60, 10, 10, 0),
                                                            peak 27.4 GB, wire 460,108 um
========================== ================================ ================================

Timing-driven placement shortened the wire by 15%. The clock tree stage moved
no memory clock driver in this run: every memory's driver stood within
3.7 um of its clock pin, where R5 had bank 4's 51 um away.

The extraction before the ECO
---

The first ECO attempt (``flow/eco.tcl`` of commit ``97d61d7``, margins 8 ps
for setup and 6 ps for hold) gave context memory 0, at -19.9 ps, one delay
buffer in front of its clock pin (its threshold for an early memory was
15 ps), swapped one cell's flavour for setup and inserted 202 hold buffers
for 169 endpoints. 71,239 cells were held in place, 410 nets changed pins
and 1,442 pin connections of neighbouring cells lost their wires. The
router's first iteration took 19 minutes and left 3,762 violations, and its
second was at 3,050 after 9.5 minutes, so at that pace the 16 iterations of
the incremental pass alone would have taken about five hours. The attempt
was stopped (log lines)::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 3762.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 50% with 3050 violations.
        elapsed time = 00:09:33, memory = 30145.61 (MB).

Most of those buffers served a margin and not a miss: only the hold paths
under -3.0 ps failed. Swapping flavours moves no wire, so the stage now
swaps first (one cell a failing endpoint a round, faster for setup up to
8 ps, slower for hold up to 3 ps, undone where setup would fall) and lets
the buffer repair, at margins of 3 ps (setup) and 1 ps (hold), work only
on what is left. An early memory gets a delay buffer only past 25 ps. On the
same routed layout (commit ``2563aa7``):

- the swaps changed 9 cells to a slower flavour and took hold from -3.0 to
  -1.1 ps, with setup unchanged at +7.9 ps;
- the buffer repair then inserted 12 hold buffers, 24 nets changed pins and
  103 pin connections of neighbours lost their wires;
- the router's first iteration stood at 889 violations at 80% after 14
  minutes, where it had started at none. The attempt was stopped.

A few dozen changed nets cannot make 889 violations. The router, started on
the read-back routed database, finds violations among wires that the ECO
did not touch, as in R5, where 502 of its 1,144 lay against the supply rails
on M1 and M2, and it works on them tile by tile over the whole die. The cause
was not found. Since the full detailed route of the same layout ends clean,
the stage now stops after the swaps unless ``ECO_BUFFERS=1`` is given, and
what the swaps leave goes to sign-off (commit ``1034ca5``).


Final stages and sign-off
-------------------------

With the swaps only (commit ``1034ca5``), the ECO stage took 171 s and left
setup +7.9 ps and hold -1.1 ps (scan_en free, on the flow's function
constraints, at ``scan_in[0]`` into the first flop of chain 0). The VT-swap
stage found nothing more to swap, and the finish stage placed 489,032
fillers (71,240 cells, 6,070 taps, 23,187 um2, 6.5% SLVT). ``make signoff
RECORD=1 THREADS=8`` then built the views (3.5 minutes), and the sign-off
run's first pass failed only on the two pending rows for setup and hold,
under which nothing failed any more. With the rows removed (commit
``7ebbf08``) the whole run gave SIGNOFF PASS (runs/r6_signoff.txt):

=================================== ====================== ======================
Sign-off                            R5                     R6
=================================== ====================== ======================
verdict                             FAIL                   PASS, 29 groups
setup, SS                           -2.9 ps                +8.4 ps
hold, FF (both modes)               -5.8 ps                +0.02 ps
hold, SS and TT                     +8.4, +7.1 ps          +5.7, +10.9 ps
clock slew, TT                      53.6 ps                50.5 ps
port skew, SS                       26.0 ps                28.9 ps
static drop, VDD and VSS            1.16%, 1.01%           1.45%, 1.34%
power on the workload, TT           60.7 mW                59.7 mW
wire                                540,763 um             457,565 um
router's own final count            1,144 (ECO)            0 (detailed route)
=================================== ====================== ======================

``signoff run --release`` on the same build (commit ``57d3f44``, documents
only since ``7ebbf08``) also gives SIGNOFF PASS, with 30 groups passing and
its record check holding runs/signoff.csv to the run's figures (16 of 16).

The flow's scan_in[0] hold miss of -1.1 ps is not one in sign-off, which
times scan inputs in shift mode with the shift constraints. The project's
own checks pass, with the margin loop at +225.3 ps on the extraction and
the clock report's memory clocks within 30 ps at both corners.

What stayed unchecked: the hold slack at FF is +0.02 ps, so any change of
the layout or of the top level's timing can break it, and flat timing inside
the top level was not run. The buffer ECO's incremental route did not
converge twice and its cause was not found. The detailed route took 2 h 3
min, longer than R5's 1 h 52 min on the same machine kind.
