R2: second pass, with clock balancing, scan order and the ECO stage
===================================================================

``make global_route`` and then ``make final`` at eight threads on a clean
clone of commit ``0611669``, with later commits pulled in before each stage
that they change was reached: ``abe6bcf`` (global-route balancing limits)
before global routing, ``692ec28`` and ``f1b0067`` (ECO margins, memory clock
delays in the ECO) before the ECO stage. The stages up to global routing gave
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
