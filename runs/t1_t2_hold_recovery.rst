T1 and T2: hold cells, a depth-first restitch and the port reference, to global route
=====================================================================================

Release 1.1's layout (run R8) carries about 7,950 hold buffers, one cell in
nine. T1 and T2 tried the causes that the plan names, each from the placed
database of the release 1.1 flow (rebuilt at commit 575a8b5, run R10), at four
threads, through clock repair and global route. The flow's other stages and
the constraints were not changed. The counts of hold buffers come from
``scripts/cell_growth.py`` on each database, since the resizer's own summary
(RSZ-0032) counts only what it inserts in one call.

What the trials changed
-----------------------

- Hold cells. The platform's list of cells to avoid bars every ``*xp*`` cell,
  and with it the RVT hold cells ``HB1xp67`` to ``HB4xp67``. They are now
  freed for each hold repair and barred again at once
  (``flow/hold_repair.tcl``). The resizer takes the buffer with the most
  delay per area, which is ``HB4xp67`` (about 34 ps at FF at light load,
  0.102 um2). A probe on the placed database showed that setup repair and
  slew repair after a hold repair used no hold cell.
- Chains. The restitch after the tree visits the leaves depth first along
  the tree, later siblings first, so that neighbouring leaves share the
  deepest clock buffer that they can (T1), and T2 also takes the flops of a
  leaf nearest first.
- Port reference. The repair stages now source the constraints after the
  parasitics are estimated or read, and log the reference register's offset
  from the mean.

What they showed
----------------

T1's first clock repair left hold at -14.7 ps with ``scan_en`` free, on
``SE`` pins behind the ``scan_en`` port. The repair found no hold cell that
setup could take (a hold cell adds about 80 ps at SS), and did not fall back
to another buffer. The repair now runs again with the stock buffers when the
hold cells leave a miss, and T1's clock repair then ended at +6.3 ps. T1's
global route also carried the block's 5 ps of hold margin on top of the
13 ps that run C3 derived for the estimate's error. That found 8,704
endpoints below 18 ps, against 1,840 below 13 ps in R10, and its single-thread
repair had not ended after 25 minutes. It was stopped, and the margin is left
to the ECO, which repairs on the extraction.

=============================================== ============ ============ ============
Figure                                          R10 (1.1)    T1           T2
=============================================== ============ ============ ============
hold buffers after clock repair                 6,282        1,913 (a)    1,955
hold buffers after global route                 7,946        stopped      3,042
placed cells after global route                 70,041       --           65,181
chain steps that change leaf                    1,866        1,861        1,861
clock nets shared per change, mean              11.98        14.97        14.97
flop-to-flop length of the chains, um           59,373       84,398       67,341
global-route wire, first route, um              568,150      587,219      569,300
global-route overflow                           0            0            0
setup / hold at global route, ps                +27.1 / +13  --           +27.0 / +13
=============================================== ============ ============ ============

(a) T1's first clock repair, before the fallback to the stock buffers.
R10's chain figures were measured on its clock tree database by the
restitch's own procedures. At clock repair the hold buffers split as below
(``cell_growth.py``; a chain of buffers counts where it starts and ends).

=========================== ========== ==========
From, to                    R10 (1.1)  T2
=========================== ========== ==========
``fill_data`` to register   2,099      510
``desc_data`` to register   531        116
``src_data`` to register    503        128
register to next SI         1,498      102
register to memory input    557        407
logic to memory input       303        137
register to register D      554        378
logic to register D         39         141
other                       198        136
total                       6,282      1,955
=========================== ========== ==========

The input streams need about one hold cell a data pin now. Split at clock
repair on T1's database, the worst input hold path at FF starts from the
reference register's early clock at 263.0 ps and ends at the capture
register's late clock at 296.2 ps. Both registers lie within a few ps of the
mean (the capture registers of the data inputs lie -8.7 to +4.3 ps from it at
FF and -12.8 to +4.0 ps at SS), and the reference within 0.2 ps. The 33 ps is
then mostly the 5% derate on two clock paths of about 280 ps, which share
``clk`` and four buffers but get no common-path credit against an input
delay's reference, and with the 10 ps uncertainty and 4.4 ps of library hold
time the path needs about 48 ps, one ``HB4xp67`` after the port buffer. At SS
the same split needs about 55 ps, and one hold cell covers that too.
Clocking the capture registers earlier, within the 30 ps that port registers
may lie from the mean, would save at most that one cell on each of the 256
``src_data`` and ``desc_data`` pins. On the 512 fill pins it would move the
cell to the window banks' write data (case H2 of the review). That lever was
not tried.

The reference register moved little: with the constraints sourced after the
parasitics it lay within 0.2 ps of the mean after the tree and within 1.2 ps
at global route (``u_window.g_fill_entry[2].stored[348]``), so the old order
had cost little there either.

The depth-first restitch changed the flops that the scan ports reach: T2 had
2,887 port registers against 2,881, and ``u_src.tail[1]`` stood +64.8 ps off
the mean at global route (+42.1 ps after the balancing moved it), since the
balancing had run before the restitch. Each chain now keeps its first and
last flop (commit 5826465).
