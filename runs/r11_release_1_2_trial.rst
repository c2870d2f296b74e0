R11: the first full run of release 1.2's flow
=============================================

R11 is ``make signoff THREADS=8`` at commit 2b5facd in a clean clone, from
the placed stages of the release 1.1 flow (detailed placement was redone on
one thread and gave the same figures as eight threads had: WNS +8.75 ps,
hold +11.83 ps, 22,027 um2). Its clock tree and clock repair ran on one
thread in the fixed scratch folder. The clock repair database came out equal
byte for byte to the one that trial T2's flow had made at eight threads
before the change, so make took T2's global route database as it was.

Its detailed route was killed once by the kernel, 20 minutes in, when the
rebuild R10's sign-off ran beside it and the machine ran out of memory
(``Out of memory: Killed process 27208 (openroad.bin)``), and was started
again alone.

Detailed route
--------------

No pin access error was reported for the hold cells (DRT-0165 to DRT-0166
without a warning beside the large-net notes).
