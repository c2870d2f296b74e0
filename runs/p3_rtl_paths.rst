P3: shorter RTL paths
=====================

The RTL changes of this run kept the latency from window read to decision at
18 cycles and the throughput at 384 cycles per CTU:

* The quantizer has three stages and the rate lookup one (it had two and
  two). The quantizer's first stage takes the absolute value and registers
  radix-4 Booth digits of the scale, so the compressor tree has nine rows in
  four levels instead of sixteen in six.
* The header's QP work (clamp, division by six, skip-offset read) moves to
  the cycle after the header.
* The coarse-vector read uses registered one-hot selects.
* Every FIFO and skid entry has its own clock gate, which removes the wide
  write-enable fanout and about 11,000 cells.

At global placement with buffering only, the worst slack went from -205 to
-173 ps and TNS from -29.8 to -9.2 ns. After repair and detailed placement:

======================= ========= =========
Figure                  P2        P3
======================= ========= =========
synthesized cells       70,121    58,673
placed cells            71,890    60,733
WNS (ps)                -4.2      +1.9
TNS (ps)                -16.6     0
hold (ps)               +20.0     +12.0
SLVT share              not run   12.0%
======================= ========= =========

The worst endpoints are now the quantizer's level entries
(``u_quantizer.entry``) and the window alignment (``u_window_align.pred``),
whose select ``u_window.s3_left_odd`` drives 352 multiplexer selects across
the memory area. These P3 figures come from ``make ci`` on a clean clone at eight threads. The
same netlist placed at four threads gave WNS -10.3 ps and TNS -49.9 ps, so the
result depends on the thread count, and the flow pins it at eight. Two runs at
eight threads gave the same figures.

In the same run the floorplan check passed its seven sections, and the early
sign-off run passed placement, sdc, constrained and exceptions. The check was
also run once on a copy of the placed database with window bank 3 moved into
the keep-out: it failed the keep-out and macro sections and exited 1.
