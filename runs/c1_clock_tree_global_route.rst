C1: clock tree and global route
===============================

The placed database of run P3 went through the clock tree, timing repair at
the slow and fast corners together, and global routing. Detailed routing was
started and stopped after 16 minutes, 40% into its first pass (4,903
violations at that point, as usual for a first pass), so there is no routed
database yet.

The tree builder's own balancing left the memory clocks 63 ps early to 49 ps
late against the registers' mean, and 256 registers on port paths more than
30 ps from it, the worst 67 ps early. The stage now treats each memory clock
pin, each clock gate and the root of the ungated registers' tree as a group,
puts buffers of about 20 ps in front of an early group and takes a delay
buffer out in front of a late one (52 added, 2 removed). The builder's wire
repair stopped at 151 um and left 83 ps of clock slew at TT; splitting clock
wires at 40 um brought it to 55 ps. Hold is repaired with ``scan_en`` free,
so that the shift paths are repaired too, in two rounds (the first stopped at
-38 ps), with about 2,800 hold buffers. At global route long M2 and M3 routes
broke the slew limit and setup fell to -259 ps; two rounds of repair with an
incremental reroute brought it back.

============================= ================ ================
Figure                        clock tree       global route
============================= ================ ================
setup WNS at SS (ps)          +8.1             +3.1, TNS 0
hold WNS at FF (ps)           +4.8             +5.0
insertion delay at SS (ps)    439 mean         459 mean
register spread at SS (ps)    389 to 515       404 to 550
memory clocks from mean (ps)  -25.6 to +14.6   -32.9 to +10.6
clock slew at TT (ps)         55               55.2
overflow                      --               0 (usage 18.8%)
============================= ================ ================

Two clock figures are over the specification's 30 ps: window bank 1 at
-32.9 ps, and ``rst_q``, a register on the reset input's path, at +46.8 ps on
placement estimates. The registers spread over 146 ps because the tree
balances gated branches only coarsely, and scan stitching by location across
those branches is what costs most of the hold buffers. Hold with
``shift.sdc`` alone and the keep-out's M1 to M4 wires after routing have not
been checked yet.
