D1: why a run did not repeat, and address randomization
=======================================================

The first release run of 1.1 was started with ``make signoff RECORD=1
THREADS=8`` on an empty build folder at commit adec6f0, whose flow is that of
run R7 (only the views' constraints changed, which no stage before the views
reads). Its synthesis, floorplan, grid, scan, placement and scan-chain
databases were byte for byte R7's. Its clock tree database was not, and its
global route then differed from R7's (R7 needed a fourth extra iteration of
the global router, this run did not; setup at global route +27.14 ps against
R7's +27.09 ps). So the views that R7 had committed could not be rebuilt by
that run, and sign-off's ``rebuilt`` check would have failed. The run was
stopped in its detailed route.

Tool lines
----------

The clock tree stage's logs are equal up to the mirroring after its last
detailed placement:

::

  R7:                              [INFO DPL-0020] Mirrored 18076 instances
                                   [INFO DPL-0022] HPWL after           372596.4 u
  release run at adec6f0:          [INFO DPL-0020] Mirrored 18075 instances
                                   [INFO DPL-0022] HPWL after           372596.3 u
  the stage again, same input:     [INFO DPL-0020] Mirrored 18076 instances

Diagnosis
---------

The stage's inputs were the same (its stamp differed only in the hash of
``constraints/func.sdc``, whose change applies only when the views are
written), and the stage run again on the same placed database at the same
eight threads gave R7's result. OpenROAD's mirroring keeps the nets' boxes in
a hash table keyed by the net's address (``NetBoxMap``, an
``std::unordered_map`` of ``dbNet*``, in its detailed placer), so the order
in which equal candidates are taken follows the addresses. With address-space
randomization, the same database read twice gave different addresses
(``dbBlock`` at ``0x...5639c466d338`` and ``0x...560ddb410338``); with
``setarch -R`` it gave the same ones both times.

Fix
---

The Makefile runs every OpenROAD stage under ``setarch -R`` (commit
b3a2783), which takes the run-to-run randomization away. Where the kernel refuses it, make warns and runs OpenROAD as it
is. The release run was started again from an empty build folder at
b3a2783. Its clock tree stage mirrored 18,075 cells, and the same stage run
again by ``make`` in a clean clone (a folder whose path has the same
length, same command line) on that run's placed database gave a database
equal byte for byte.

That did not make the stage repeat every time. Run R9, started by the same
command line in a clean clone at a path of the same length, mirrored 18,076
cells in its clock tree stage, as R7 had, where R8 (in the working checkout)
mirrored 18,075. The clock repair stage's detailed placement then gave both
runs the same database byte for byte, and so did global and detailed
routing. So randomization is not the only thing that moves the addresses:
OpenROAD copies the environment into Tcl at start, and the two checkouts
differ in it (the build folder's link, the working directory's name), so the
heap can differ by a few bytes. Not checked further: which of these moved
it, and whether other stages have ties of the same kind. A run is therefore
known to repeat exactly only where it was seen to (R9 against R8, from the
clock repair on).
