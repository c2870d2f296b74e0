P1: first synthesis and placement
=================================

The whole RTL at ``KEPT_COEFFS`` = 8 went through synthesis, floorplan, power
grid, scan replacement, global and detailed placement.

Synthesis gave 86,674 cells (22,932 um2 with the macros), of which 12,194 are
flops, against a plan of about 43,000 cells before scan and repair. The
floorplan sized the die at 246.753 x 189.810 um for 54% utilization, and the
context memories had 18.9 um of height to spare.

Two things failed. First, the flow's own constraints left ``scan_en`` free so
that the shift paths would be repaired, and the placed report then showed::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_window.fill_buffer[0][439]$_DFFE_PP_
    -208.67   slack (VIOLATED)

The enable fans out to 12,000 scan flops, and timing it at 937.5 ps with a
469 ps input budget cannot be met, nor does the specification ask for it: in
function mode ``scan_en`` is held low, and in shift mode the period is 10 ns.
The flow now reads ``func.sdc`` in every stage and lifts the case analysis
only for ``repair_design``, which then buffers the enable.

Second, timed with ``func.sdc`` the worst path was the decode of the vector
store's write enables in the descriptor unit (-81 ps), through a chain of
buffers from ``u_desc.skid_head`` to 3,584 enables.

The cell count decided ``KEPT_COEFFS``: at 6, the smallest value the
architecture accepts, the design comes nearest the 50,000 cells of the plan
(run P2).
