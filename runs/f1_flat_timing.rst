F1: the block timed flat in four copies
=======================================

F1 timed the rebuilt layout of the release 1.1 flow (run R10, below) flat
inside the four-copy trial top, and the same copies alone, in one ``sta``
session a corner, both modes, SS and FF, from the same SPEF, with the
block's 5% OCV, the 30 ps setup and 10 ps hold uncertainty and CRPR on.

The trial top
-------------

``make integration`` now gives the trial top a clock and port registers
(``scripts/integration_clock.tcl`` and ``scripts/integration_clock_trim.tcl``).
A ``clk`` port on the south edge feeds a fixed LVT tree, a root, a branch per
row of copies and a BUFx12 under each copy's ``clk`` pin. 857 DFFHQNx1 port
registers sit on ``u_engine_0``, 781 that launch into its inputs and 76 that
capture its outputs, on two trees built by the tree builder (west and east of
the copy), each behind a delay chain. The chains were set on the global-route
estimate and trimmed on the extracted wires, since the estimate read the west
branch about 150 ps too slow. Each copy's ``scan_en`` comes from a port of its
own (``scan_en_0`` to ``scan_en_3``), so that case analysis sets either mode.
The top was routed with 0 overflows and 0 violations and extracted. Its new
cells have no supply rails, since the top grid has no follow-pins. They are
placed and routed for timing only.

``make flat-timing LAYOUT=build/flow`` (``scripts/flat_timing.tcl``) reads
the top's netlist and SPEF and each copy's final netlist and SPEF with
``read_spef -path``, and times the block alone in the same session. It fails
when a copy's SPEF is not read, when a net of the top or a copy is not
annotated, when a path class has no path, or on a report line it does not
know. Run with ``SKIP_SPEF=u_engine_2`` it failed as it should::

  FAIL u_engine_2: its SPEF is not read
  FAIL the flat top: 69497 unannotated drivers, among them u_engine_2/_055317_/Y ...
  FAIL the flat top: 2 partially unannotated drivers, among them scan_en_2 buffer_u_engine_2/Y ...
  Flat timing at fast: FAIL (3 failures)

Each corner took about 5 minutes and 5 GB.

Clock at the copies
-------------------

Latency is early to late with the 5% derate, at the only load of the
block's ``clk`` net (``wire7374/A``).

=========== ===================== ===================== ================
Copy        SS latency, ps        FF latency, ps        Slew SS / FF, ps
=========== ===================== ===================== ================
u_engine_0  138.1 to 158.0        80.5 to 91.8          17.8 / 12.3
u_engine_1  165.1 to 188.6        93.2 to 106.1         17.7 / 12.3
u_engine_2  279.5 to 320.3        160.2 to 183.2        17.7 / 12.3
u_engine_3  306.5 to 350.8        173.0 to 197.6        17.7 / 12.3
alone       10.2 to 11.9          5.5 to 6.4            29.4 / 15.6
=========== ===================== ===================== ================

The port registers' mean clock came out +8.7 ps (SS) and +14.1 ps (FF)
after ``u_engine_0``'s registers' mean in function mode.

Inside the copies
-----------------

Endpoint by endpoint, flat minus alone lies between -0.01 and +0.01 ps in
every copy, mode, corner and check: 22,504 endpoints a copy in function mode
and 1,240 in shift mode, none losing more than 1 ps. The worst loss per copy
is -0.01 ps, on the same path flat and alone. For ``u_engine_0``:

========== ============================================ ================= ================
Check      Endpoint (start)                             Flat / alone, ps  CRPR flat/alone
========== ============================================ ================= ================
SS hold    u_dec.dec_data[46] (u_dec.entry[302])        130.73 / 130.74   35.04 / 17.03
SS setup   u_quantizer.magnitude_1[69]                  522.81 / 522.82   39.89 / 21.88
           (u_transform.coeff[17])
FF hold    u_desc.g_slot[1].g_vector[0].stored[78]      88.00 / 88.01     25.58 / 15.13
           (u_desc.g_skid[1].stored[78])
FF setup   u_desc.g_slot[1].g_vector[11].stored[102]    639.81 / 639.82   16.10 / 5.65
           (u_desc.skid_head)
========== ============================================ ================= ================

The top's clock path is common to every path inside a copy, so CRPR gives
its derate back (35.0 to 59.4 ps of credit at SS in the four copies, against
17.0 ps alone), and the copy's first buffer sees a sharper edge (17.8 ps
against 29.4 ps at SS) on a path that is shared too. So the top's clock costs
the paths inside a copy nothing here, for ``clk`` slews of 12 to 30 ps. The
4 to 6 ps that the ``signoff`` manual reports from another block did not
show.

At the ports
------------

The port paths of ``u_engine_0`` were timed flat and with the committed
Liberty views in the copy's place. The script set no derate on the view's
cell, taking the views to carry the block's derate, which they do not. Flat minus views, range
and mean, in ps:

====== ===================== ===================== ===================== =====================
Group  SS hold               SS setup              FF hold               FF setup
====== ===================== ===================== ===================== =====================
desc   -58.4 to -4.9, -23.4  -64.9 to -11.1, -39.9 -31.0 to -8.1, -14.7  -30.2 to -7.6, -20.3
src    -51.7 to -15.6, -28.6 -52.4 to -9.0, -36.0  -29.0 to -10.3, -17.0 -37.9 to -6.7, -18.4
fill   -61.9 to +1.3, -28.3  -66.5 to +3.4, -33.3  -32.9 to -3.1, -17.0  -40.5 to 0.0, -17.3
dec    -65.0 to -18.5, -59.7 -50.2 to -12.7, -18.5 -34.4 to -13.5, -31.8 -20.8 to -9.4, -12.8
other  -74.6 to +1.9, -49.7  -47.0 to -6.8, -22.0  -44.7 to -6.2, -29.3  -26.7 to -4.5, -13.4
====== ===================== ===================== ===================== =====================

Flat timing is worse than the views at almost every port, in setup and in
hold. The views of this layout (R10's own) gave nearly the same gaps, so it
is not a difference between R8 and R10. A second run at FF with the top's 5%
derate on the view's cell as on any cell closed the outputs' setup gap
(``dec`` +3.5 ps on average) and halved their hold gap (``dec`` -15.5 ps),
and left the inputs as they were (hold -14.5 to -16.9 ps on average), since
their setup and hold constraints are no delays that a derate scales. That
fits what OpenROAD's tracker says of ``write_timing_model``: it ignores
``set_timing_derate`` (OpenROAD issue 4359, closed without a change), so the
views are written without OCV. Their delay arcs are nominal and take the top's
derate like any cell's, but their setup and hold constraints lack the 5% on
the block's own clock path, about 14 ps at FF and 23 ps at SS on its mean
latency, and more on late branches. So the views are optimistic at the
ports, by up to 33 ps in hold at FF and 62 ps at SS on the inputs, and a top
level must time the ports flat or add that margin. The tool's source was not
read. ``scripts/flat_timing.tcl`` now gives the view's cell the top's derate,
as in the second run.

Flat, ``u_engine_0``'s ports miss hold at the trial top's registers:
``capture_dec_data_7`` at -25.0 ps at FF, ``capture_dec_data_37`` at -9.2 ps
(FF) and -7.9 ps (SS), ``capture_desc_ready`` at -5.3 ps (FF). The top's
capture registers stand 14.1 ps late at FF, and the top repairs no hold. They
are the stand-in top's misses, not the block's, but they show what the views
would have hidden.

What F1 does not cover
----------------------

- The top is a stand-in. It has no logic of its own, no crosstalk is
  computed anywhere, and only ``u_engine_0``'s ports have registers.
- In shift mode, OpenSTA passes no edge through a clock gate whose test
  enable is held at 1, so only 1,240 endpoints a copy are timed, flat and
  alone alike. Sign-off times the rest.
- Twelve ``desc_data`` inputs (``desc_data[123:112]``) have no load, so no
  path, flat or with the views.
- The top's clock balance was set at SS only.
- ``write_spef -nets`` crashed OpenROAD (a double free), so the whole top's
  SPEF is written.

R10: release 1.1's flow, rebuilt
--------------------------------

F1 needed a routed block with its netlist and SPEF, and the build folder of
R8 was gone, so ``make signoff THREADS=8`` was run again in a clean clone at
575a8b5 from the placed stages of this machine. Its clock tree stage mirrored
18,076 cells, as R7 and R9 had, and sign-off gave R7's figures rather than
R8's: setup +32.5 ps, hold +1.0 ps, 10,532 um2 of cells, 459,840 um of wire and
59.615 mW. Sign-off failed on ``rebuilt`` only, since the committed views
are R8's, and the own checks passed. (Its detailed route was stopped 63
minutes in by a slip in a process match and was finished by the same
OpenROAD process, which went on after make had ended; make then took the
routed database.)
