P2: six kept coefficients
=========================

With ``KEPT_COEFFS`` = 6 synthesis gave 70,121 cells, and after repair and
detailed placement 71,890 cells were placed. The die shrank to
238.680 x 183.600 um at 53.96% utilization, leaving the context memories 12.7
um of height. Setup at SS was within 5 ps of the period (WNS -4.2 ps, TNS
-16.6 ps) and hold +20 ps, with an ideal clock.

The worst endpoints were the descriptor unit's skip-offset copy
(``u_desc.g_slot[*].offset``), read through a 52-way multiplexer from the beat
that had just arrived, and the predictor's coarse-vector read. A timing run
at global placement with buffering alone put the quantizer's first stage at
-172 ps and the window alignment at -71 ps, which repair only just hid. Those
paths were shortened in the RTL next (run P3).

Timing-driven global placement took 995 s on this design, against 73 to 126 s
for plain global placement followed by two rounds of ``repair_timing``, with
no better result, so the flow uses the latter.
