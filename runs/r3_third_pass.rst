R3: third pass, from the packed-array RTL
=========================================

``make global_route`` at eight threads in the project's own build folder, at
commit ``bd17ad6`` (the RTL with packed register arrays, and the clock and
ECO stages of runs C2 and R2). Placement is run P5's.

========================== ===================================================
Stage                      Result (SS unless named; hold at FF, scan_en free)
========================== ===================================================
placement                  WNS +3.9 ps, TNS 0, hold +11.9 ps; 60,903 cells
clock tree                 registers 337 to 509 ps before the balancing,
                           401 to 537 ps after; 1,893 leaf changes along
                           the chains (9,706 before); 23 clock buffers left
                           without sink removed
clock repair               setup +5.88 ps, hold +5.07 ps, 1,218 hold
                           buffers; 23,218 um2 (57%); memories -21.0 to
                           +12.3 ps; port registers -21.3 to +31.0 ps
========================== ===================================================

Global route (931 s): setup +3.02 ps, TNS 0, hold +5.02 ps; no overflow,
usage 19.2%; 23,272 um2 (57%); memories -14.4 to +9.7 ps, port registers
-22.1 to +35.2 ps (within sign-off's 46.9 ps).

Detailed route and ECO
----------------------

``make final THREADS=8`` carried on from the saved global route, with the ECO
stage of commit ``a829b06``.

Detailed route: 8,816 s (2 h 27 min; peak 29.1 GB), alone on the machine
but for short jobs of four threads. Violations after each iteration: 25,462,
3,925, 2,843, 162, 10, 1, 0. Antenna check: 0 violations. Wire 542,232 um
(M2 116,733, M3 185,099, M4 120,090, M5 49,368, M6 66,770, M7 4,171), 796,550
vias.

ECO (``flow/eco.tcl`` on the extraction of the routed database, slow, fast
and typical corners):

========================== ===================================================
Item                       Before the ECO
========================== ===================================================
setup (SS)                 -37.8 ps (74 endpoints), worst at
                           ``u_window_align.pred[87]``; +3.0 ps at global
                           route
hold (FF, scan_en free)    -8.0 ps, 162 endpoints
slew or capacitance        27 misses
memory clocks (SS)         -15.0 to +14.4 ps from the mean
port registers             -25.0 to +32.8 ps, none over 40 ps
clock pins over 54 ps, TT  4: ``u_window.g_bank[4]`` 85.2 ps (52 um from its
                           delay buffer), ``u_window.s3_row_offset[1:0]``
                           69.8 ps (36 um from their leaf buffer),
                           ``u_window.g_bank[7]`` 55.0 ps
========================== ===================================================

Repairs: three BUFx4 clock slew buffers at the pins' centres; no memory
needed a delay buffer (bank 7, at -15.0 ps, took its slew buffer instead);
no port register moved; 34 buffers and 6 resized cells on 28 slew misses; 61
resized cells and 8 pin swaps took setup from -37.7 to +5.8 ps; 231 hold
buffers took hold to +3.0 ps. 324 cells were legalized with the other 72,276
held in place, and 688 nets with changed pins lost their wires.

The router then stopped with DRT-1231 (a pin without an access point) on
flops that the ECO did not touch: at its start it named ``SE`` of
``u_desc.g_slot[1].g_vector[7].stored[87]`` and
``u_desc.g_slot[1].g_vector[9].stored[14]`` and ``D`` of
``u_desc.g_slot[0].g_vector[15].stored[67]``. The stage of commit
``a829b06`` freed one net an attempt (two of them scan-enable nets), so
three attempts stopped after about six minutes of pin access each. The
fourth routed: 2,986 violations after its first iteration, 896 after its
second, and in its third it stopped again, on ``SE`` of
``u_dec.dec_data[48]``. That was past the stage's three retries, so the
stage ended with an error after 1 h 50 min and wrote no database.

Since then (commit ``58d3a0f``) the stage frees the nets of every pin an
attempt names, and before routing frees the nets of unchanged cells within
1 um of a new or moved cell in its row, whose routed pin accesses a new
neighbour can block. On R1's routed database that freed 2,133 nets beside
the 800 with changed pins; the stage has not been through a detailed route
since.

Sign-off of the layout without its ECO
--------------------------------------

To learn every class of violation of this layout, ``flow/finish.tcl`` ran on
the detailed-route database in a scratch folder (fill, final database,
netlist, DEF and a GDS of 133 MB in five minutes), and the whole
``signoff run`` ran on it, not recorded (excerpt in ``runs/r3_signoff.txt``).
Verdict SIGNOFF FAIL: 23 groups passed; failed: rtl (only because two
pending rows had nothing left to fail), ir and clocks; open on the pending
list: slack, electrical and record.

- Passed, among others: structure (7 of 7, with the unread descriptor bits
  allowed), rtl's proofs, equiv 6 of 6, gatesim 18 of 18, coverage, mutants,
  DRC, LVS, routing, grid, crossings, constrained, exceptions, sdc, power
  (60.8 mW, 41.5 mW of it the memories' Liberty power). Port skew now
  passes: R3's clock stage holds the port registers within 46.875 ps after
  routing (R1: 191 over).
- Setup at SS -37.8 ps on 56 endpoints (``u_window.s3_byte_offset[2]`` to
  ``u_window_align.pred[87]``); hold -8.0 ps at FF on 72 endpoints and -2.0
  ps at SS on one ``scan_in`` path; 27 pins over the 320 ps slew limit (worst
  390.1 ps). The ECO's repair had fixed all of these on the same extraction.
- Clock slew at TT 69.9 ps on ``u_window.s3_row_offset[1:0]`` (2 pins). The
  ECO stage had found them, and two memory clock pins (85.2 and 55.0 ps),
  and buffered them. Sign-off's item counts 12,271 pins, the registers'
  clock pins; the memory clock pins seem not to be among them, though the
  specification's 60 ps is met only if they are under it too.
- Static IR drop on VSS 2.51% (17.6 mV; limit 2%), VDD 1.16%. Only 69 of
  564,616 nodes are over 14 mV, all on one VSS rail at y = 86.4 um between
  x = 64 and 67 um: the lowest rail of the channel above the lower row of
  window banks. The M5 straps at x = 61.8 and 67.2 um have via stacks down
  to each rail above it, but none to this one, which is fed from afar; three
  BUFx12 clock delay buffers of the macro tree sit on it. R1, with the same
  grid, read 1.15%. The memory grid's halo of 2.16 um ended exactly on that
  rail, and pdngen dropped its via stacks; with a halo of 2.1 um (commit
  ``0580c94``) the power grid stage, run on R3's floorplan, gives it a via
  stack at each M5 strap, and no rail of 2,379 has more than 5.4 um without
  one (43.2 um on this rail before). The drop itself waits for a new pass.

The project's own checks on the same layout (``scripts/own_checks.sh``):
four-state reset, scan flush (8 chains of 1,533 and 1,534 flops, 12,271
flops), margin loop, floorplan 7 of 7 and the clock report (memories within
30 ps, port registers within 46.875 ps of the mean at both corners) pass.

The layout picture ``doc/figures/layout_r3.png`` is drawn from this final
database. Most logic stands west of the middle, between and around the
window banks; the strip between it and the context memories on the east
edge holds few cells.

``make ci`` on a clean clone of commit ``0580c94`` (the new memory grid
halo) passes: placement gives the same 60,903 cells, WNS +3.85 ps, TNS 0 and
hold +11.89 ps as run P5, and the floorplan check passes 7 of 7.

Run R4 (commit ``0580c94``, the memory grid halo of 2.1 um) was started with
``make global_route THREADS=8`` in the project's build folder: placement as
P5; clock tree registers 401 to 537 ps at SS; 1,218 hold buffers in the
clock repair; at global route setup +3.54 ps, TNS 0, hold +5.02 ps, no
overflow (usage 19.2%), 23,255 um2, memories -12.9 to +7.1 ps and port
registers -20.8 to +25.9 ps of the mean. Its detailed routing, ECO and
sign-off were not started in this session.
