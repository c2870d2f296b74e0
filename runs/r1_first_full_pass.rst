R1: first full pass to GDS and the first whole sign-off run
===========================================================

``make final`` at eight threads on a clean clone of commit ``51f6e7d`` (the
clock stage of run C1, no ECO stage), then ``signoff run
signoff/skip_engine.toml`` on its layout. Verdict: **SIGNOFF FAIL**, 22
checks passed; failed: rtl, structure, slack, clocks, electrical, record.

Flow
----

========================== ===========================================
Stage                      Result
========================== ===========================================
synthesis                  58,501 cells, 124 s
clock tree and repair      setup +4.7 ps, hold +3.9 ps; 12,056 hold buffers
global route               setup +3.5 ps, hold +5.1 ps, no overflow
detailed route             0 violations after 9 iterations, 2 h 52 min
                           (22,680 after the first), peak 28.6 GB
final                      79,960 cells, 6,070 taps, 467,880 fill cells;
                           GDS of 133 MB
========================== ===========================================

Detailed routing took three times as long as planned: the machine also ran
other jobs for most of it, and the hold buffers had filled the core to 59%.

Sign-off
--------

Passed: size, design, bench, coverage (100% of lines and branches), mutants
(100%), gatesim (18 of 18 on the synthesised and final netlists), equiv,
crossings, placement, grid, routing (no marker, no open or short), power
(60.8 mW on the workload, of which 41.5 mW is the memories' Liberty power),
ir (1.15%, 8.1 mV, fed over the block's M9 pins), drc (no marker beyond
the stock blocks' rules, on 92 of 456 windows), lvs, parasitics, corners,
sdc, constrained, exceptions, goals (384 cycles per CTU). Not applicable:
antenna (the kit has no antenna rules), levels, rebuilt, frozen, faults;
lock is not applicable in a clone outside the project folder.

========================== =================================================
Failed item                Figure and cause
========================== =================================================
rtl registers, macros      1,402 registers and 600 memory inputs unproved;
                           1,376 RTL registers without a partner. Synthesis
                           names the registers of unpacked arrays by a flat
                           index (``u_config.offsets[0][0..767]`` for 52
                           words of 24 bits), which the matcher does not
                           pair with the RTL's names.
structure unread_input     ``desc_data[123:112]``, which no beat type reads;
                           now listed with its reason.
slack setup/func/SS        -12.8 ps, 16 endpoints (no ECO stage in R1)
slack hold FF, TT          -7.7 ps at FF, -0.5 ps at TT, shift paths into SI
clocks port_skew           191 of 2,881 port registers more than 46.9 ps
                           from the mean at SS, worst +56.0 ps
clocks slew TT             68.5 ps on 15 of 12,271 clock pins (limit 60)
electrical slew SS         22 pins over 320 ps, worst 346.5 ps
record                     no runs/signoff.csv yet
========================== =================================================

The ECO stage (commit ``692ec28``) reads the same extraction: on R1's routed
database it read -12.8 ps setup, -7.7 ps hold and 22 slew misses, the same as
sign-off, and its repair left +10.0 ps and +8.0 ps before rerouting (the
rerouting was not run on R1). The port registers are the subject of run C2.
The project's own checks on R1's layout are in the README.
