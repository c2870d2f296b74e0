I1: hand-off views and a four-copy integration trial
====================================================

Run I1 built the hand-off views from run R5's final database and placed four
copies of the abstract at a stand-in top level. The database was copied into
its own build folder and the views were made there at four threads, with
make told not to rebuild the database::

    make views-commit BUILD=build/handoff THREADS=4 -o build/handoff/final.odb
    make integration BUILD=build/handoff THREADS=4

``make views`` took 4 min 33 s, of which 40 s went to reading the abstract
against the layout. The trial took 22 to 25 s.

Abstract
--------

R5's abstract was OpenROAD's bloated abstract as written. It obstructed
every layer from the threshold-voltage layers up to M9 over the whole block,
keep-out included, so a monitor placed there met the block's obstructions
on M1 to M4. The M8 and M9 obstructions were worse, because with them
pdngen cut every top strap around the copy and joined no block strap.

``make views`` now rewrites these obstructions. Each one below M5 is split
into four rectangles around the keep-out, and those on M8 and M9 are
dropped, since the block has only its supply straps there and the abstract
already carries them as pins. The abstract is then read against the final
layout. Its pins are unchanged from R5's abstract, line for line.

.. code-block:: text

    Layer   OBS  pins   shapes uncovered  keep-out
    M4        4   784   249510         0  open
    M5        1     1    78439         0  obstructed
    M8        0    17      595         0  pins only
    M9        0    22      231         0  pins only
    Abstract check: PASS

Trial
-----

The trial top is 561.6 x 453.6 um with two R0 and two MY copies, a 20 x 20
um monitor stand-in (obstructions on M1 to M4, no pins) over each keep-out,
and a top grid of M8 and M9 pairs at 21.6 um, midway between the block's.

.. code-block:: text

    Copy u_engine_1 MY   at (294.084, 25.920): on track, on the site grid
    Monitor u_monitor_1 at (424.765, 115.118), inside u_engine_1: 0 clashes with its obstructions and pins
    Grid over u_engine_1: 38 top straps cross it whole, 0 end on it
    Grid VDD: every shape and copy pin connected
    Pins: 3436 signal pin shapes, 0 off their track, shortest open run outside a copy 10.800 um
    Pins: the detailed router finds an access point on every signal pin
    Integration trial: PASS

================================ ========================== =======================
Item                             R5's abstract              New abstract
================================ ========================== =======================
Obstruction over the keep-out    M1 to M4 and the Vt layers none below M5
Obstruction on M8 and M9         whole block                none (pins only)
Abstract check                   FAIL, 10 layers over the   PASS
                                 keep-out, no first line
Monitor clashes, each copy       4 (M1 to M4)               0
Top straps crossing a copy whole 0 (22 end on it)           38 (none end on it)
``check_power_grid``             PSM-0069 on VDD and VSS    all shapes connected
Pin access                       every pin                  every pin
================================ ========================== =======================

Failing inputs
--------------

Each check was run once on an input it must reject.

- The abstract check fails on R5's abstract with ten layers and the missing
  first line. On a copy of the new abstract without its M6 obstruction it
  fails with 23,465 layout shapes outside the abstract.
- The trial fails with ``COPY="u_engine_1 MY 304.884 25.920"`` (half a strap
  pitch east). pdngen cut 44 top straps around the copy's own straps, and
  ``check_power_grid`` still reported every shape connected, so only the
  count of whole straps catches this case.
- The trial fails with ``COPY="u_engine_2 MX 21.600 241.920"``.
  ``place_macro`` stops with MPL-0005 on ``dec_data[63]`` (M6), 74 pins are
  off their track, and ``pin_access`` stops with DRT-0073. MX and R180 were
  then taken out of the Integration notes.
- The trial fails on R5's abstract at the monitors, the straps and
  ``check_power_grid``.
- Sign-off's rebuilt check fails when the committed fast model differs
  (``235.42641 against 229.42641`` after one clock arc was edited) and
  passes again after ``make views-commit``. These runs used a copy of the
  configuration with ``built`` pointing at this run's folder.

Driving cell on the clock
-------------------------

``constraints/func.sdc`` already skips the clock port's driving cell when the
views are written, and the new models equal R5's in every figure. For
comparison, models were also written from the same database with the BUFx4
driving cell kept. The table gives the change that the driving cell makes.

======= ===================== ================== ==================
Corner  Clock-tree path arcs  Hold checks        Setup checks
======= ===================== ================== ==================
FF      +5.9 to +6.8 ps       +6.3 to +7.2 ps    -5.9 to -6.7 ps
SS      +13.8 to +15.0 ps     +14.8 to +17.4 ps  -13.8 to -16.1 ps
======= ===================== ================== ==================

Most checks move by the smaller figure. The clock-to-output arcs move by
-1.3 to +0.6 ps at FF and -0.1 to +5.7 ps at SS.

Not checked
-----------

- ``signoff run signoff/skip_engine.toml --only rebuilt`` fails for now.
  The views in ``build/flow/views/`` come from the old script, so the LEF
  differs, while the Liberty figures are equal. It will pass once ``make
  views`` runs again there.
- The monitor cannot be wired from outside the block, because the abstract
  obstructs M1 to M4 around the keep-out and M5 to M7 over it. In a separate
  probe with one copy, one net was routed from the die edge to a pin in the
  middle of a stand-in, and the global router stopped with GRT-0116 and 133
  overflows (121 on M3, 12 on M4). That probe is not in the repository.
- The trial top was not routed, and no DRC, LVS, timing or drop analysis
  was run on it. The grid was checked for connection only.
- The stand-in has no pins and no supply. The real monitor's abstract was
  not available.
- The abstract check does not read cut layers. It also counts each instance
  over its whole outline on every layer its master draws.

On run R6's abstract (commit ``7ebbf08``, ``make integration THREADS=4``)
the trial passes as well: every copy on track, 0 monitor clashes, 38 top
straps crossing each copy whole, every VDD and VSS shape and copy pin
connected, 3,436 signal pin shapes on their tracks, and an access point on
every signal pin.
