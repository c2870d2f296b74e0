Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and read only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second set of cases came
later from a reading of the plan and the requirements. Each row below gives
the failing case, the fix that went into the Interface of the early-skip
decision engine or the plan, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4K row took 390 cycles per CTU, because extra fill beats loaded
       columns outside the picture and a row change refilled the ring.
     - high
     - Reads are clamped into the picture as well as to +-24, so a row needs
       exactly its ``4n`` strips, and the next row's strips load as the last
       pairs release theirs.
     - ``workload`` prints ``cycles_per_ctu`` (goal 384) and ``row_cycles``
   * - R2
     - A reset in mid-row followed by a replay read above contexts that the
       cut row had already overwritten, and a cut configuration packet mixed
       two tables.
     - high
     - After every reset the core loads the whole configuration and restarts
       every slot at a row with ``first_row``.
     - ``reset``
   * - R3
     - A registered ``dec_ready`` offered a decision again in the cycle after
       it was taken.
     - high
     - ``dec_ready`` drives the output register load and the FIFO pop
       directly.
     - ``stalls`` (random ``dec_ready``, each decision counted once)
   * - R4
     - Registered readies stayed high one cycle into reset and low one cycle
       after it.
     - medium
     - The next state of every ready and of ``dec_valid`` includes the raw
       ``rst_n``.
     - ``reset`` (valid high across entry, access in the first cycle after)
   * - R5
     - The bottom CTU row of a 2160-line picture has two block rows below the
       picture, and a fetch that skipped them would shift the source stream.
     - medium
     - The engine always takes whole CTUs; the core pads them and drops their
       decisions.
     - ``bottom``
   * - R6
     - A pause before block (i, j) let block (i + 1, j - 1) overwrite the
       above context that (i, j) still had to read.
     - medium
     - Two context registers per block row, selected by block-column parity.
     - ``stalls`` (pauses of 12 cycles or more before blocks in rows 1 to 7)
   * - R7
     - A model clamping at +-32 read other columns than an engine clamping at
       +-24.
     - medium
     - The Interface fixes the clamp and its order.
     - ``clamp``
   * - R8
     - A memory clock pin hung on a finished leaf broke the clock slew limit
       and delayed its flops.
     - medium
     - Memory clock pins are sinks that the tree builder balances, within
       30 ps of the registers' mean.
     - clock tree stage report (memory clock arrival and slew at TT), runs
       C1 and C2; ``scripts/clock_report.tcl`` on the final layout
   * - R9
     - The standing context memories fit the core height only while cells
       and taps take at least 7,092 um2.
     - medium
     - The first synthesis decides ``KEPT_COEFFS`` within 6 to 12 so that
       they fit; there is no rotated fallback (see S6).
     - floorplan stage report of the core height margin (9.4 um, run P3)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With fill phases after every pair, the last pairs of a frame's last row
       waited for the next frame's strips, which need this frame's decisions.
     - high
     - There are no fill phases. A pair waits only for the strips it reads,
       and the last pairs of a row read none that are not yet in.
     - every run but ``workload`` ends its last row with no further fill
   * - S2
     - Preloading four strips of the next row put the fill one strip ahead,
       and strip 8 replaced strip 0 while pair 5 could still read it.
     - high
     - One rule: a strip is written only after the last read of the last
       pair that can use the strip it replaces, enforced by ring credits.
     - ``clamp`` (leftward vectors in rows 6 and 7 with fill offered every
       cycle), ``workload``, and an RTL assertion
   * - S3
     - Two CTUs of one row with different reference indices share one window
       strip, so one of them reads the wrong picture.
     - medium
     - A row uses one reference index. An above context with another index is
       unavailable.
     - ``slots`` (a continuation row with another index)
   * - S4
     - The candidate vector, the carried vector and the cost class had no
       definition, so model and RTL could differ.
     - high
     - The Interface defines the pick order, the carried vector and the cost
       class.
     - every run (decisions compared bit for bit)
   * - S5
     - One dead-zone offset added before a QP-dependent shift is a different
       fraction of a step at every QP.
     - medium
     - The offset is loaded as a fraction of a step (1/512 units) and shifted
       by ``qp/6`` in the quantizer.
     - ``zero`` and ``config`` (QP 0 to 51)
   * - S6
     - The fallback rotated the context memories by 90 degrees, which a FinFET
       process does not allow.
     - medium
     - The fallback is removed. If the upright memories do not fit, a larger
       ``KEPT_COEFFS`` is chosen.
     - floorplan stage report; the floorplan check rejects R90 and R270

Monitor corridor
----------------

Release 1.0 left the monitor over the keep-out without a way in for its
wires. Before any flow run, the planned corridor was read against release
1.0's floorplan, grid, abstract and integration scripts. Coordinates are R0,
in um.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A corridor over the whole keep-out (x 83.787 to 103.787) takes M5 to
       M7 from 13.5 um of the second upper pair's pin channel (x 82.32 to
       97.32), where the window read path's row rotation sits.
     - high
     - The corridor runs over the upper east bank only, from 0.68 um east of
       its pin shapes (x 98.024) to the keep-out's east edge, north to the
       block's pin-free north edge.
     - floorplan stage (FLW-0006 below 0.68 um), the floorplan check's
       monitor corridor section, and run R7's placement and global route
       against R6
   * - M2
     - At x 97.32 to 103.787 the keep-out and the bank close M1 to M4.
       Opening M5 to M7 as well leaves the block no vertical layer there and
       takes about 1,390 M6 tracks beside the select registers.
     - medium
     - The top gets M7 along the strip. M5 and M6 open only over the patch
       where the strip lies over the keep-out, so that the top can drop onto
       the monitor's M4.
     - run R7's global route overflow and window read class
   * - M3
     - Corridor obstructions made before ``pdngen`` cut the M5 pairs over
       the keep-out and the M7 pair in the strip, and the views script took
       the keep-out as the only obstruction.
     - high
     - The obstructions are made after the grid, whose stage checks the
       straps over the keep-out and the strip and the via stacks of the pin
       channel's rails. The views script finds the keep-out by its placement
       blockage.
     - grid stage (FLW-0050, seen failing with the obstructions moved ahead
       of ``pdngen``), static drop at sign-off
   * - M4
     - Over the keep-out the M5 pairs sit 5.01, 10.41 and 15.81 um from its
       west edge in R0 and 3.88, 9.28 and 14.68 um in MY with the nets
       swapped, and the keep-out's corner is off the M4 and M5 tracks, so no
       one set of monitor pins fits both orientations.
     - medium
     - The monitor is placed in its copy's orientation. Its pins lie on M4 in
       the patch, and the Integration notes give their phases from its
       origin.
     - ``make integration`` routes every stand-in pin of R0 and MY copies
       (run I2)
   * - M5
     - Top wires in the corridor run up to 71 um beside block wires that
       neither extraction sees, while hold at FF has +0.02 ps. The monitor's
       current through the block's straps is not in the block's drop.
     - medium
     - Block wires keep two tracks clear of the corridor on its layers. The
       monitor is fed from the top through the corridor, so its current
       never flows in the block's grid.
     - the floorplan check on the routed layout (no block wire within two
       tracks), the release's sign-off drop, Integration notes

Hold margin and recovery
------------------------

The plan for release 1.2's hold margin and hold buffer recovery was read
before any of its flow runs, against release 1.1's plan, Integration notes,
constraints and repair, clock and restitch stages, with figures from runs R5,
C3 and R8.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - In R5's input path the capture clock is 52 ps after the reference
       register's at FF, while the port registers lie within 26 ps of the
       mean. The rest is the derate on two clock paths without common credit,
       or a reference picked before the parasitics. Clocking the input
       registers at the mean still leaves about 41 ps.
     - high
     - The repair stages source the constraints after the parasitics and log
       the reference's offset from the mean. The input requirement was split
       from reports with the clock expanded. The reference lay within 1.2 ps
       of the mean, and the 33 ps at FF is the derate, which one hold cell
       covers, so port registers were not clocked earlier.
     - trials T1 and T2 (input paths at clock repair, reference offsets at
       clock repair and global route)
   * - H2
     - The fill port registers also drive the window banks' write data, whose
       hold time is 50 ps, so clocking them earlier moves hold buffers from
       the fill pins to the bank inputs.
     - high
     - The lever was not used. Hold buffers are counted by group and in
       total, where the input and memory groups would show such a move.
     - T2, R11 and R12 (hold buffers by group at clock repair, global route
       and the final database)
   * - H3
     - Chain leaves ordered by arrival across a band split near the root, so
       CRPR credits little, each step needs about two buffers, and hops of
       about 80 um add wire and load.
     - medium
     - The restitch visits the leaves depth first along the tree, later
       siblings first, and the flops of a leaf nearest first, and keeps each
       chain's first and last flop.
     - T2, R11 and R12 (leaf changes, shared clock nets per change, chain
       length, shift-path hold buffers, setup at SS)
   * - H4
     - Flat and alone compared worst against worst is no loss, CRPR off shows
       a false loss, and the ``clk`` pin's slew is what remains.
     - medium
     - ``scripts/flat_timing.tcl`` times both in one session from the same
       SPEF, endpoint by endpoint, CRPR on with its credit reported, and gives
       the pin's slew and latency.
     - run F1 on the release 1.1 flow's layout (R10)
   * - H5
     - The planned clock levers move clocks by 5 to 20 ps, inside the
       estimate's error, so a count at clock repair could accept a lever that
       the extraction undoes.
     - medium
     - Clock repair and global route judged cell counts and overflow only. No
       clock lever was used. The hold cells and the restitch were judged on
       the extraction of a routed run.
     - R11 (the ECO's extracted figures against global route's)
