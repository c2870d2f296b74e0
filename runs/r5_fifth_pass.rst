R5: fifth pass, from an empty build folder
==========================================

The machine was replaced after run R4 reached global routing, and its build
folder was lost. Run R5 rebuilt everything from the committed files of
commit ``934082f`` (the flow of R4, commit ``0580c94``, with the ECO stage
allowed five router retries) in an empty build folder on a new checkout:
``make final THREADS=8``, then ``make signoff RECORD=1 THREADS=8``. Between
the two nothing was edited, so together they are one ``make signoff`` from
a clean checkout.

========================== ===================================================
Stage                      Result (SS unless named; hold at FF, scan_en free)
========================== ===================================================
synthesis                  58,860 cells, 20,596.5 um2 (106 s)
floorplan                  die 234.468 x 180.360 um, 54.08% at placement
placement                  WNS +3.85 ps, TNS 0, hold +11.89 ps; 22,133 um2
                           (the same figures as runs P5 and R3)
clock tree                 registers 401.1 to 536.5 ps after the balancing;
                           1,893 leaf changes along the chains (269 s)
clock repair               setup +5.88 ps, hold +5.07 ps, 1,218 hold
                           buffers; 23,218 um2 (153 s)
global route               setup +3.00 ps, TNS 0, hold +5.00 ps; no
                           overflow, usage 19.2%; 23,257 um2; memories
                           -15.2 to +12.2 ps, port registers -20.7 to
                           +29.9 ps of the mean (446 s)
========================== ===================================================

Up to clock repair every figure equals R3's and R4's. Global routing gave
+3.00 ps and 23,257 um2 where R4, from the same committed files of these
stages on the machine before, gave +3.54 ps and 23,255 um2: the stage did
not repeat exactly across machines at the same thread count.

Detailed route and ECO
----------------------

Detailed route: 6,719 s (1 h 52 min; peak 28.3 GB). Violations after each
iteration: 25,295, 3,902, 2,862, 151, 11, 2, 2, 0. Antenna check: 0
violations. Wire 540,667 um (M2 116,344, M3 183,290, M4 119,949, M5
49,341, M6 67,157, M7 4,583), 794,461 vias.

ECO (``flow/eco.tcl`` of commit ``934082f`` on the extraction of the
routed database), 9,056 s in all:

========================== ===================================================
Item                       Before the ECO, and what it did
========================== ===================================================
setup (SS)                 -35.2 ps (72 endpoints); 99 resized cells and 3
                           pin swaps took it to +5.2 ps
hold (FF, scan_en free)    -11.1 ps (229 endpoints); 322 hold buffers took
                           it to +3.0 ps
slew or capacitance        22 misses; 38 buffers and 6 resized cells
memory clocks (SS)         -33.7 ps (``u_context.g_mem[1]``, past the 30 ps
                           limit) to +18.7 ps; two BUFx12 delay buffers in
                           front of the late-reading memory
clock pins over 54 ps, TT  1: ``u_window.g_bank[4]`` 85.1 ps, which got a
                           BUFx4 at its pin
port registers             -21.6 to +25.8 ps from the mean, none moved
========================== ===================================================

Legalization moved 459 cells with 72,032 held in place; 956 nets with
changed pins and 2,664 nets of the new cells' neighbours (within 1 um in
their rows) lost their wires.

The router's first attempt stopped in its third iteration (after 9,351
and 1,237 violations) with DRT-1231 on ``D`` of
``u_desc.g_slot[1].g_vector[14].stored[12]``, a flop the ECO had not
touched; the stage freed that net and ran the router again, which lost
the hour of routing before the stop. The second attempt went through:
10,506, 2,382, 2,141, 1,154 and 1,144 violations after its first five
iterations, then 59 more iterations of a few seconds to two minutes each,
all ending at 1,144. The stage checks that every net is routed and that
placement is legal, but not the router's count, so it wrote the database
with 1,144 violations (the stage's make output now shows the count).

Of the 1,144, 502 are spacing between signal wires and the VDD and VSS
rails on M1 and M2 (314 on M2, 188 on M1), 150 M2 spacing between signal
nets, 123 end-of-line keep-outs on M2 and M3, 65 shorts on M2 and M3, the
rest on M3 to M6 and V3; nets of the gated clocks of the descriptor store
and of the source entries come up most often. They lie wherever the ECO
freed nets, thickest in the descriptor store (the picture below marks
each with a yellow 2 um square). The ECO's router logged all 64 of its
iterations as optimization iterations; the full detailed route of the
same layout logged its iterations after reaching 11 violations as
guide-tile and stubborn-tile iterations, and these cleared them. So the
router's later kinds of iteration were never run in the ECO, seemingly
because over 100 violations still stood (an inference from the logs, not
from the router's source).

Since this run the ECO stage frees every signal net's wires after the
repair and routes the whole layout again from its guides (the changed nets'
guides from incremental global routing, the others' from the global route
stage), which costs about the 1 h 52 min of the full detailed route and
gives the router its whole schedule. It has not been run yet.

Fill, views and sign-off
------------------------

``flow/finish.tcl``: 72,491 cells, 485,800 fillers, 6,070 taps, 10 macros;
23,284 um2 (57%); GDS of 133 MB. ``make views`` wrote the hand-off views,
one session a corner. Then ``signoff run`` with every group and
``--record`` (excerpt in ``runs/r5_signoff.txt``), and the project's own
checks. Verdict SIGNOFF FAIL: 24 groups passed; failed: ir, clocks,
electrical and record, each only because its pending row had nothing left
to fail (the rows are now removed); open: slack.

- Now met: static IR drop on VSS (the memory grid's halo of 2.1 um gives
  the rail at y = 86.4 um its via stacks; R3 read 2.51%), clock slew at TT
  (R3: 69.9 ps on 2 pins), slew (R3: 27 pins) and the record
  (``runs/signoff.csv``, 14 figures). Still passing: structure, equiv,
  rtl (7 proofs; 10 of 37,878 points rest on 20,000 random cycles),
  gatesim 18 of 18, LVS, routing, grid, macros, placement, crossings,
  exceptions, constrained, sdc, power (60.7 mW), coverage, mutants.
- DRC passes: the deck ran on 92 of the die's 456 windows, and 51,966
  markers in 20 rules that stock blocks break too were not judged. It did
  not flag the ECO router's 1,144 violations; whether they lie outside the
  sampled windows or under the rules not judged was not looked into. Those
  violations stand as a miss of this layout whatever the DRC group says.
- Setup at SS -2.9 ps on one endpoint (``u_window.s3_left_odd`` to
  ``u_window_align.pred[35]``); the ECO's repair had +5.2 ps on the
  extraction before rerouting.
- Hold at FF -5.8 ps on 3 endpoints in both modes, from
  ``u_window.fill_beat[4]`` to the address pins of window bank 4. Bank 4's
  clock is late (below), which takes hold margin from its inputs.

Own checks (``scripts/own_checks.sh``): the four-state reset check, the
scan flush (8 chains of 1,533 and 1,534 flops), the margin loop and the
floorplan check pass. The clock report fails: window bank 4's clock is
+33.7 ps from the registers' mean at SS (limit 30 ps; +12.0 ps at FF),
where the ECO's extraction had it at -5.3 ps. Its clock pin had 85.1 ps of
slew at TT, 52 um from the delay buffer that drives it (as in R3), and the
ECO put a BUFx4 at the pin, which cured the slew and added about 39 ps.
Moving that delay buffer to the pin instead would shorten the wire without
adding a stage; that is the next change to the ECO stage's clock slew
repair. Port registers are within -21.8 to +26.0 ps of the mean.

The layout picture ``doc/figures/layout_r5.png`` is drawn from this final
database with the ECO router's violations marked.
