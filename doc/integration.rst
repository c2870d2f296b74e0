Integration notes
=================

``skip_engine`` is one hard block, placed four times unchanged, once beside
each encoder core. This note gives what the top level needs to place, supply,
clock and time it. The ports and their protocol are in the Interface of the
early-skip decision engine.

Placement
---------

The block is a rectangle of 234.468 x 180.360 um (42,288.6 um2), fixed at
RTL freeze. It may be placed in any of the
orientations R0, MX, MY and R180, never rotated by 90 degrees, because the
process allows gates and memories in one direction only. A copy that is
mirrored must still land on the placement grid, so place it with
``place_macro`` on track.

The chip's thermal and process monitor goes over the block's keep-out, a
20 x 20 um square centred 40% of the width from the west edge and 55% of the
height from the south edge. The block has no cells there and no wires on M1
to M4, so the top level may route M1 to M4 into it for the monitor.

Pins
----

================ ======= ================================================
Group            Edge    Notes
================ ======= ================================================
``src_*``        west    north part, next to the source fetch
``fill_*``       west    middle, next to the window memories
``desc_*``       west    south part
``rst_n``,       west    south end
``scan_en``,
``scan_in``
``dec_*``,       east    middle, towards mode decision
``scan_out``
``clk``          south   middle of the logic region
================ ======= ================================================

Signal pins are on M4 at the die edge. The block routes signals on M2 to M7
only, so the top level owns M8 and M9 above it.

Supplies
--------

VDD and VSS are block pins on the M8 and M9 straps (21.6 um pitch). The top
level joins them from its own M8 and M9 grid over the whole block. The static
drop limit of 2% for each rail is shared between the block and the top level,
since the drops add. The block's own share, fed ideally over its 11 M9 pin
shapes of each rail at the workload's power (60.8 mW), is 1.15% (8.1 mV,
run R1), which leaves the top level 0.85%.

Clock and timing
----------------

``clk`` runs at 937.5 ps in function and 10 ns in scan shift. Every input goes
into a register and every output comes from one, except ``dec_ready``, which
acts in the cycle it is seen. The port budgets are counted from the mean clock
arrival at the block's registers, so the top level balances its clock to that
mean, which the block's timing views will give. Until then, no figure here
includes the block's clock latency.

Scan
----

Eight chains of 1,533 to 1,534 scan flops run from ``scan_in`` to
``scan_out``. After the clock tree each chain takes its flops leaf by leaf
of the tree, so the order of flops on a chain is the layout's and is written
in the final netlist. Each scan flop has an inverting output, so a chain with an odd
number of flops inverts. ``scan_en`` also opens every clock gate and holds the
memories' chip enables low, so shifting never writes the memories.

Hand-off views
--------------

``make views`` writes the GDS, the abstract LEF, Liberty models at SS, TT
and FF, the final netlist, SPEF and the SDC from the final database into
``build/flow/views/``. Each Liberty model comes from an OpenROAD session that
loads one corner only, since with several corners loaded the fast model gets
the slow corner's clock-to-output and hides hold misses at the top level, and
from constraints without a driving cell on ``clk``, which would otherwise be
counted into every arc. The views have not been built from a signed-off
layout yet.

The block's last hold repair (the ECO stage) keeps a margin of 3 ps at the
fast corner. Flat timing of the block inside the top level has not been run.
