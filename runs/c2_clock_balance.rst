C2: clock balancing and scan order after the tree
=================================================

The placed database of the current RTL (the first full pass, commit
``51f6e7d``) went through the clock tree twice: once with the stage of run
C1, once with the stage of commit ``0611669``. Both at the slow corner with
placement parasitics; hold at the fast corner with ``scan_en`` free.

What was wrong
--------------

With the stage of run C1 the tree builder left whole gated branches 50 to
70 ps late (four source FIFO entries, the context store, three predictor
stages), and the stage could only take out a delay buffer that drove a group
alone, which these branches had not. On global-route parasitics 698
registers on port paths were more than 30 ps from the mean (the source FIFO
entries up to +52 ps), and ``rst_q`` at +45.7 ps. Scan chains stitched by
location changed clock leaf 9,746 times along their 12,271 flops; with
registers spread over 177 ps at SS, hold repair added 12,056 buffers and
the core went to 59% before routing.

A first try moved every late port register one level up on its own, which
would have hung hundreds of flops on upper nets; it was stopped. A second
stopped with EST-0104: OpenROAD keeps a removed net's parasitics and hands
them to the next net it makes, and ``insert_buffer`` on a net whose pins had
just changed met the same fault. The stage now makes its moves late groups
first, then a new estimate, then early groups, and removes buffers left
without load only at the end of the session. The SDC had been read before
the balancing, so the port budgets counted from a register that the
balancing then moved; it is now read afterwards, in the new repair stage.

Result
------

========================================= ================ ================
Figure (SS unless named)                  stage of C1      commit 0611669
========================================= ================ ================
registers' clock arrival (ps)             367 to 544       424 to 527
registers' clock arrival at FF (ps)       219 to 322       248 to 313
port registers from the mean (ps)         up to +52 (GR)   -20.9 to +19.3
memory clocks from the mean (ps)          -31.8 to +14.3   -11.3 to +0.8
leaf changes along the chains             9,746            1,922
hold buffers                              12,056           3,704
area after repair (um2)                   23,814 (at GR)   23,141
setup WNS after repair (ps)               +4.7             +7.1
hold WNS after repair (ps)                +3.9             +6.0
========================================= ================ ================

The balancing moved 110 groups or leaf buffers one level up and put buffers
in front of 54. On global-route parasitics (first try of the new global-route
stage) the memories were -17.9 to -3.5 ps and the port registers within
24.1 ps before the second balancing; at a limit of 20 ps that pass met 606
registers and stopped, so global routing now acts beyond 15 ps for memories
and 25 ps for port registers.
