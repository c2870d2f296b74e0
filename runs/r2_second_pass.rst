R2: second pass, with clock balancing, scan order and the ECO stage
===================================================================

``make global_route`` and then ``make final`` at eight threads on a clean
clone of commit ``0611669``, with later commits pulled in before the stage
that they change was reached: ``abe6bcf`` (global-route balancing limits)
before global routing, ``692ec28`` and ``f1b0067`` (ECO margins, memory clock
delays in the ECO) during detailed routing. The stages up to global routing gave
the same figures as the trial of run C2, which used four threads.

========================== ===================================================
Stage                      Result (SS unless named; hold at FF, scan_en free)
========================== ===================================================
synthesis                  58,501 cells, 162 s
placement                  WNS +5.2 ps, hold +12.0 ps (as run P4)
clock tree                 registers 424 to 527 ps (367 to 544 before the
                           balancing); port registers -20.9 to +19.3 ps;
                           1,922 leaf changes along the chains (9,746
                           before); 436 s
clock repair               setup +7.05 ps, hold +5.97 ps, 3,704 hold
                           buffers; 23,141 um2 (57%); 312 s
global route               setup -1.74 ps (one endpoint), hold +4.83 ps; no
                           overflow, usage 19.4%, 664,533 um; port registers
                           -26.2 to +22.7 ps, memories -13.8 to +5.0 ps;
                           23,230 um2; 1,142 s
========================== ===================================================

Detailed routing ran at eight threads beside other jobs (the sign-off run
of R1 and trials at four threads) and reached 24,844 violations after the
first iteration (35 min) and 3,825 after the second (40 min); it was then
stopped, since the RTL had changed (packed register arrays, for the rtl
check) and a layout of the old RTL could no longer be signed off. The next
pass starts from the new RTL. R2 gave no routed database, no ECO figures and
no sign-off run.
