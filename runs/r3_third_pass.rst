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
-22.1 to +35.2 ps (within sign-off's 46.9 ps). Detailed routing was not
started in this session; the stages up to here are saved in the build
folder, and ``make final`` carries on from them.
