D2: the clock tree stage did not repeat in one checkout
=======================================================

Run D1 left one difference unexplained: release 1.1's run R9 mirrored one
cell more than run R8 in its clock tree stage, in another checkout, with
address randomization off. D2 repeated the clock tree stage of the release
1.1 flow (commit 575a8b5) on one placed database in clean clones at several
paths, two threads each, and looked at where OpenROAD put its nets.

What repeated and what did not
------------------------------

Only two clock tree databases ever came out: 18,075 or 18,076 mirrored
cells. The logs differ only in the mirroring lines.

=============================================== ==================================
Stage run                                       Mirrored cells
=============================================== ==================================
clone at a 15-character path, ``make``, twice    18,075, then 18,076
clone at a 29-character path, ``make``, twice    18,076 and 18,076 (equal)
one environment under ``env -i``, three times    18,076, 18,075, 18,075
one thread, same folder and environment, twice   equal databases, every net at the
                                                 same address
=============================================== ==================================

So the stage did not repeat even in one checkout. Every net's address was
dumped just before the mirroring. In the three ``env -i`` runs the first
62,304 nets had the same addresses, and the last 76 nets
(``net7476`` to ``net7555``, one page of the net table that the stage makes
late) lay at three different places. The mirroring keeps the nets' boxes in a
hash table keyed by address (run D1), so those 76 nets set the order of its
ties, and where they land follows the timing of the other threads. At one
thread they landed at the same place every time. A probe that only reads the
libraries and the placed database also showed the addresses moving with the
value of ``PWD`` and in a step where the working folder's path grew from 15 to
16 characters, and with the paths of the scripts, since links are resolved.

Clock repair, which also mirrors, gave three different databases in three
checkouts at two threads on the same clock tree database (20,470, 20,469 and
20,470 mirrored cells). R8 and R9 had been equal from clock repair on, which
was luck and not a property of the flow.

Fix
---

Commit 2b5facd runs every stage that goes through ``run_stage`` (all but the
extractions and the views) from
``/tmp/skip_engine_<first 16 hex digits of the SHA-256 of the checkout's
path>``, a folder of the same path length for every checkout, which holds
copies of ``flow/`` and ``constraints/`` and a link to ``build/``. It runs
OpenROAD there under ``env -i`` with a fixed list of variables (PATH,
FLOW_HOME, BUILD, DONT_USE_CELLS, PYTHON_EXE). The three stages that mirror
cells, detailed placement, the clock tree and clock repair, run on one
thread whatever ``THREADS`` is, and their stamps say so.

With the scripts linked rather than copied the clones still differed, since
the links' targets differ in length. With the copies, four checkouts at paths
of 15, 29, 10 and 34 characters, with build folders of 19 and 30 characters
and callers with their own environment, an extra 300-character variable or
``env -i``, gave byte-identical clock tree databases (18,075 mirrored
cells), and three of them byte-identical clock repair databases (20,470).
At one thread the clock tree stage took about 360 s and clock repair about
290 s, against about 290 to 365 s and 250 s at two threads.

What was not run or not covered
-------------------------------

- Detailed placement at one thread was not repeated across checkouts; it is
  on one thread because it mirrors as well.
- The stages after clock repair (global and detailed route, the ECO rounds,
  the swaps and the final stage) run in the fixed environment but keep
  ``THREADS``, and the extractions and the views run outside it. None of them
  mirrors, and the release 1.1 runs R8 and R9 were equal from global route to
  the final database, but no run here shows that they always repeat.
- Two stages may no longer run side by side in one checkout (``make -j``),
  since each empties the scratch folder.
- Repeatability rests on four clock tree runs and three clock repair runs,
  and one-thread repeatability in one folder on two runs.
- The release 1.1 layout is not what the new flow gives: at one thread the
  clock tree stage mirrors 18,075 cells where R9 mirrored 18,076.
