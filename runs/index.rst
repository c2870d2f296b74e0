Runs
====

One line for each run that decided something. Timing is at the SS corner in
function mode (``constraints/func.sdc``) with placement parasitics and an
ideal clock until a clock tree is built. The memories have a typical view
only, so every slack that involves them is an estimate. Area is the core's
cells, taps and macros.

===== ========= =============== ========= =========== ========= ======== ===== ========== ======= ===================================
Run   Commit    Stage reached   WNS (ps)  TNS (ps)    Hold (ps) Overflow DRC   Area (um2) Cells   Note
===== ========= =============== ========= =========== ========= ======== ===== ========== ======= ===================================
P1    54c1315   detailed place  -81       not kept    not run   not run  --    24,312     86,674  first synthesis, ``KEPT_COEFFS`` 8
P2    6b0f4de   detailed place  -4.2      -16.6       +20.0     not run  --    22,892     71,890  ``KEPT_COEFFS`` 6
P3    ba125c9   detailed place  +1.9      0           +12.0     not run  --    22,114     60,733  shorter RTL paths, 8 threads
C1    ba125c9   global route    +3.1      0           +5.0 (FF) 0        --    23,666     71,783  P3 database, tree, repair SS and FF
P4    e9a469f   detailed place  +5.2      0           +12.0     not run  --    22,091     60,524  RTL read by Icarus, same logic
R1    51f6e7d   GDS, sign-off   -12.8     -131.2      -7.7 (FF) 0        0     23,814     79,960  first full pass; signoff FAIL
C2    0611669   clock repair    +7.1      0           +6.0 (FF) not run  --    23,141     --      balancing, scan in leaf order
R2    abe6bcf   global route    -1.7      -1.7        +4.8 (FF) 0        --    23,230     --      C2's stages; routing stopped
P5    bd17ad6   detailed place  +3.9      0           +11.9     not run  --    22,133     60,903  packed register arrays; make ci
R3    bd17ad6   GDS, sign-off   -37.8     -709        -8.0 (FF) 0        0     23,272     72,332  no ECO (its router stopped); FAIL
R4    0580c94   global route    +3.5      0           +5.0 (FF) 0        --    23,255     --      memory grid halo 2.1 um; P5 placement
R5    934082f   GDS, sign-off   -2.9      -2.9        -5.8 (FF) 0        1,144 23,284     72,491  empty build folder; DRC is the ECO router's count; FAIL
C3    71a23f6   R5 analysis     -35.2     -692        -11.1(FF) --       --    --         --      R5 routed: estimate against extraction, fitted RC
C4    ee41825   detailed place  +23.7     0           +11.9     not run  --    21,953     --      timing-driven placement, platform RC, 4 threads
I1    ee41825   integration     --        --          --        --       --    --         --      four copies of R5's abstract, R0 and MY; passes
R6    7ebbf08   GDS, sign-off   +8.4      0           +0.02(FF) 0        0     23,187     71,240  fitted RC, margins 27/13, swap-only ECO; PASS
E1    2592026   R6 reroute      --        --          --        --       788   --         --      no-change ECO route of R6; 0 with clock NDR dropped
I2    987c230   integration     --        --          --        0        0     --         --      monitor stand-ins wired and fed; fails on release 1.0's abstract
R7    2f5af0b   GDS, sign-off   +32.5     0           +1.0 (FF) 0        0     23,101     70,071  monitor corridor, ECO in two rounds; PASS
V1    adec6f0   R7 views        --        --          --        --       --    --         --      views without input driving cells; hold arcs +2.4 to +11.5 ps FF
D1    adec6f0   clock tree      --        --          --        --       --    --         --      release run stopped: mirroring ties by address; setarch -R (b3a2783)
R8    b3a2783   GDS, sign-off   +27.3     0           +1.05(FF) 0        0     23,106     70,143  setarch -R; FAIL on rebuilt only (views were R7's)
I3    b5bc138   integration     --        --          --        0        0     --         --      committed abstract of release 1.1; passes
R9    b5bc138   GDS, sign-off   +27.3     0           +1.05(FF) 0        0     23,106     70,143  release 1.1, clean clone, empty folder; PASS
R10   575a8b5   GDS, sign-off   +32.5     0           +1.0 (FF) 0        0     --         --      release 1.1 flow rebuilt for F1; R7's figures; FAIL on rebuilt only
F1    575a8b5   R10 flat        --        --          --        0        0     --         --      four copies flat: inside equal to alone within 0.01 ps; ports worse than views
T1    (draft)   global route    --        --          +6.3      0        --    --         --      hold cells, depth-first restitch; GRT hold margin 18 stopped
T2    b569b64   global route    +27.0     0           +13.0     0        --    --         65,181  hold buffers 3,042 against R10's 7,946 at global route
R11   2b5facd   GDS, sign-off   +26.0     0           +2.5 (FF) 0        0     22,850     65,329  hold cells, new restitch; 9 flops off the chains; FAIL rebuilt, record, own checks
D2    575a8b5   clock tree      --        --          --        --       --    --         --      no repeat in one checkout at 2 threads; fixed stage folder, one thread (2b5facd)
R12   08765c1   GDS, sign-off   +20.6     0           +5.12(FF) 0        0     22,856     65,373  descriptor and assertion mend; views at c00de16; PASS, own checks pass (21b10f0)
F2    530c8d9   R12 flat        --        --          --        0        0     --         --      four copies of R12 flat: inside equal to alone within 0.01 ps; ports worse than views
R13   ff5a72c   GDS, sign-off   +20.6     0           +5.12(FF) 0        0     22,856     65,373  R12 rebuilt on another machine, views byte-equal; sign-off at c62f3fb (scan_out check); PASS, own checks pass
===== ========= =============== ========= =========== ========= ======== ===== ========== ======= ===================================

Cells are synthesized cells for P1 and placed cells (taps left out) for P2
and later runs. R1's and R3's timing is the sign-off run's, on extracted parasitics
(setup at SS, hold at FF, both modes). The DRC column is the router's own
final count on the database that was written (R5's detailed route ended at 0,
its ECO's reroute at 1,144), since sign-off's DRC reads a sample of windows. C1 times setup at SS and hold at FF with the clock propagated
and global-route parasitics. P3 is the clean-clone run of ``make ci``; the same netlist placed
at four threads gave WNS -10.3 ps and TNS -49.9 ps. P1's slack comes from a separate timing run of its placed database,
because the flow's own report then timed ``scan_en`` as a functional input.

After R2 was started, seven register arrays (``offsets`` in
``config_regs``, ``entry`` in ``dec_fifo``, ``row_timer`` in ``scheduler``
and the four context arrays of ``predictor``, now indexed by block row and
column parity together) were declared packed, because R1's ``rtl`` check
could not pair the registers that synthesis names by a flat index. On that
RTL, synthesised and floorplanned at four threads: ``rtl`` 7 of 7 and
``equiv`` 6 of 6 pass (10 of 37,878 points rest on random cycles),
58,860 cells, 54.03% at the start of placement; design, bench (9 runs),
coverage and mutants pass; the four-state reset check passes. A Yosys
induction could not prove each changed module equal to its old form, since it
pairs registers by name and the names changed; that is not a proof either
way.

The trial route of a context memory rotated by 90 degrees was not run. The
process allows no rotated memory, so there is no rotated fallback to prove
(case S6 of the design review); the upright memories fit with 9.4 um of core
height to spare (run P3).
