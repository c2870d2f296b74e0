V1: timing views without driving cells on the data inputs
==========================================================

Commit adec6f0. The timing views were written again from run R7's final
layout (``build/r7/flow/final.odb``), one OpenROAD session a corner with
``flow/views.tcl`` at four threads, after ``constraints/func.sdc`` stopped
setting a driving cell on the data inputs when the views are written. The new
models were compared with the committed ones (R7's, written with a BUFx2 on
every data input) by ``scripts/compare_views.py``.

Cause
-----

The clock port already had no driving cell in the views (run I1), since
``write_timing_model`` counts it into every arc. The data inputs kept the
BUFx2 that sign-off of the block alone uses. A top level that reads the view
times its own driver into the block's input pin, so the BUFx2 was counted a
second time. A first comparison at FF on R7's layout, the views written with
and without it, gave ``dec_ready`` a hold constraint of 198.98 ps with the
BUFx2 and 206.60 ps without. OpenSTA's report of ``desc_data[3]`` to its skid
register showed the two parts: the BUFx2 adds 1.23 ps at the port, and its
slower edge another 1.57 ps through the first buffer.

Tool lines (``scripts/compare_views.py``, committed against new):

::

  == fast
  hold_rising: 1538 of 1538 arcs changed, +2.38 ps (src_valid) to +11.50 ps (fill_data[505])
  max_clock_tree_path: 0 of 2 arcs changed
  min_clock_tree_path: 0 of 2 arcs changed
  rising_edge: 0 of 2128 arcs changed
  setup_rising: 1538 of 1538 arcs changed, -11.71 ps (fill_data[505]) to -2.60 ps (src_valid)
  == slow
  hold_rising: 1538 of 1538 arcs changed, +4.94 ps (src_valid) to +29.79 ps (fill_data[505])
  max_clock_tree_path: 0 of 2 arcs changed
  min_clock_tree_path: 0 of 2 arcs changed
  rising_edge: 0 of 2128 arcs changed
  setup_rising: 1538 of 1538 arcs changed, -30.44 ps (fill_data[505]) to -5.57 ps (src_valid)
  == typical
  hold_rising: 1538 of 1538 arcs changed, +3.35 ps (src_valid) to +17.73 ps (fill_data[505])
  max_clock_tree_path: 0 of 2 arcs changed
  min_clock_tree_path: 0 of 2 arcs changed
  rising_edge: 0 of 2128 arcs changed
  setup_rising: 1538 of 1538 arcs changed, -18.11 ps (fill_data[505]) to -3.73 ps (src_valid)

Result
------

=================== =========================== ===========================
Corner              Hold constraints            Setup constraints
=================== =========================== ===========================
FF                  +2.4 to +11.5 ps            -11.7 to -2.6 ps
TT                  +3.4 to +17.7 ps            -18.1 to -3.7 ps
SS                  +4.9 to +29.8 ps            -30.4 to -5.6 ps
=================== =========================== ===========================

So the committed views had held every input's hold requirement up to
11.5 ps too low at FF, and a top level would have read that much more hold
margin at the block's inputs than there is. The largest change is on the
fill bus, whose inputs each drive several loads. The clock arcs, the
clock-to-output arcs and the abstract LEF are unchanged. Sign-off of the
block alone still drives every input with a BUFx2: only the views change.
The new models are committed under ``views/``, and the release run has to
rebuild them exactly.

``scripts/compare_views.py`` was seen to fail (exit 1) on a model cut short
after 20,000 characters.

Not run: the models were not read into a top level's timing, since the
trial top of ``make integration`` has no timing.
