Interface of the early-skip decision engine
===========================================

The engine ``skip_engine`` takes a CTU row at a time, as CTU descriptors,
source 4x4 blocks and reference window strips, and returns one skip decision
for every 8x8 block of the row. Everything here is what can be seen at the
ports. The reference model in ``model/`` computes exactly the decisions
described in the section Function, and the testbench compares them bit for
bit.

All ports are synchronous to the rising edge of ``clk``. A stream transfers a
beat at every rising edge at which its valid and ready are both high.

Ports
-----

============== ===== ======= ===================================================
Port           Dir   Width   Use
============== ===== ======= ===================================================
``clk``        in    1       Clock, 937.5 ps in function, 10 ns in scan shift
``rst_n``      in    1       Reset, active low, synchronous (see Reset)
``desc_valid`` in    1       Descriptor stream
``desc_data``  in    128
``desc_ready`` out   1
``src_valid``  in    1       Source stream, one 4x4 block of luma a beat
``src_data``   in    128
``src_ready``  out   1
``fill_valid`` in    1       Window fill stream, one 64-bit word for each bank
``fill_data``  in    512
``fill_ready`` out   1
``dec_valid``  out   1       Decision stream, one beat for each 8x8 block
``dec_data``   out   64
``dec_ready``  in    1
``scan_en``    in    1       Scan shift enable, low in function
``scan_in``    in    8       Scan chain inputs
``scan_out``   out   8       Scan chain outputs (low in the RTL)
============== ===== ======= ===================================================

Every output changes only after a rising edge. ``dec_ready`` takes effect in
the cycle in which it is seen: the beat on ``dec_data`` is taken at the edge
where ``dec_valid`` and ``dec_ready`` are high, and the next decision (if any)
appears after that edge. Before its beat is taken, the source of an input
stream may drop valid or change the data. An engine that holds no beat, CTU,
strip or decision has all three readies high.

Geometry
--------

A CTU is 64 x 64 luma samples. A CTU row holds ``n`` CTUs (1 to 60), with CTU
columns ``c`` = 0 to ``n`` - 1. Inside a row, 8x8 block column ``i`` runs from
0 to 8n - 1 and block row ``j`` from 0 to 7. The block's top-left sample is at
picture column ``x0 = 8i`` and at row ``y0 = 8j`` counted from the top of the
CTU row. Its four 4x4 blocks are numbered 0 to 3 in raster order (top-left,
top-right, bottom-left, bottom-right), with offsets ``sx = q mod 2`` and
``sy = q / 2`` in units of 4 samples.

The block's diagonal is ``d = i + j``, from 0 to 8n + 6. The issue order of a
row, which every stream and the decisions follow, is:

* diagonals in increasing ``d``;
* inside a diagonal, blocks in increasing ``j`` (only those with
  0 <= ``d - j`` <= 8n - 1);
* inside a block, its four 4x4 blocks in raster order.

For example, a row starts with (0,0), then (1,0), (0,1), then (2,0), (1,1),
(0,2). Two diagonals ``2p`` and ``2p + 1`` form pair ``p``, from 0 to 4n + 3.

Descriptor stream
-----------------

Every beat carries its type in ``desc_data[127:124]``. Bits that no field
below names are ignored.

==== ==================== ===============================================
Type Beat                 Effect
==== ==================== ===============================================
1    CTU header           starts a CTU and takes a copy of the configuration
2    vector beat          four coarse vectors of the current CTU
3    rate table half      eight entries of the rate table
4    skip offsets         four entries of the per-QP skip offset table
5    dead-zone offset     the quantizer rounding offset
0, 6 to 15                accepted and ignored
==== ==================== ===============================================

CTU header (type 1):

========== ================ ==================================================
Bits       Field            Meaning
========== ================ ==================================================
[2:0]      ``slot``         stream slot, 0 to 7
[8:3]      ``ctu_col``      CTU column ``c`` in the row, 0 to 59
[9]        ``first_row``    no above context: the first CTU row of the slot
[10]       ``last_in_row``  the last CTU of the row (``c = n - 1``)
[16:11]    ``qp``           0 to 51; a larger value is taken as 51
[32:17]    ``lambda``       unsigned, 4 fractional bits (Q12.4)
[36:33]    ``ref_idx``      reference index
========== ================ ==================================================

The CTU headers of a row have ``ctu_col`` 0, 1, ... ``n - 1`` in order, the
last one with ``last_in_row``, and they all carry the same ``slot``,
``first_row`` and ``ref_idx``. The engine takes the row length from
``last_in_row`` and the block positions from ``ctu_col``. A row uses one
reference picture because the window holds one picture.

Vector beats (type 2): the 16 vector beats that follow a header hold the
coarse vectors of its 64 blocks. Vector beat ``b`` (0 to 15) holds block
column ``b / 2`` of the CTU, block rows ``4 (b mod 2)`` to ``4 (b mod 2) + 3``.
Vector ``t`` of the beat is ``desc_data[28t+27:28t]``, with the horizontal
component in its low 14 bits and the vertical one in its high 14 bits. Both are
two's complement, in quarter samples. A vector beat beyond the sixteenth, or
before the first header after reset, is ignored. A header must be followed by
all 16 vector beats before the next header; otherwise the missing vectors are
undefined.

Rate table half (type 3): ``desc_data[64]`` selects entries 0 to 7 (0) or 8 to
15 (1). Entry ``8h + t`` is ``desc_data[8t+7:8t]``, unsigned, in eighths of a
bit.

Skip offsets (type 4): ``desc_data[101:96]`` is the first QP ``q``. Entries
``q`` to ``q + 3`` are ``desc_data[23:0]``, ``[47:24]``, ``[71:48]`` and
``[95:72]``, each 24-bit two's complement. An entry above QP 51 is ignored.

Dead-zone offset (type 5): ``desc_data[8:0]``, unsigned, in 1/512 of a
quantizer step. The usual value is 85 (about one sixth).

Configuration registers:

================ ========================== ======================
Register         Size                       Loaded by
================ ========================== ======================
rate table       16 x 8 bits                type 3
skip offsets     52 x 24 bits (QP 0 to 51)  type 4
dead-zone offset 9 bits                     type 5
================ ========================== ======================

The configuration registers have no reset and keep their contents through a
reset. A header copies the rate table, the skip offset of its own QP and the
dead-zone offset as they stand after every earlier beat of the stream. A CTU
always uses that copy, so a configuration beat affects exactly the CTUs whose
headers follow it, whatever the timing.

The engine holds at most two CTUs, one in each CTU slot. A header waits while
both CTU slots are in use. The port takes it and one more beat into its
two-beat buffer and then holds ``desc_ready`` low until a slot is free. A CTU
slot is free again once the last decision of its CTU has been made.

Source stream
-------------

One beat is one 4x4 block of 8-bit luma: sample (column ``u``, row ``v``) of
the block is ``src_data[8(4v+u)+7:8(4v+u)]``. Beats come in the issue order of
the row, and rows follow one another without a gap. Every CTU is whole: blocks
below the picture are sent padded.

Window fill stream
------------------

The window of CTU row ``r`` covers picture rows ``64r - 32`` to ``64r + 95``
(window rows 0 to 127) over the whole row width. The reference cache sends it
as ``4n`` strips of 16 columns, strip ``s`` holding picture columns ``16s`` to
``16s + 15``. A strip is 32 beats, beat ``g`` holding window rows ``4g`` to
``4g + 3``. Lane ``k`` (``fill_data[64k+63:64k]``) carries window row
``4g + k/2``, columns ``16s + 8(k mod 2)`` to ``16s + 8(k mod 2) + 7``, the
sample of column ``16s + 8(k mod 2) + b`` in byte ``b`` of the lane. Rows above
and below the picture are padding that the cache supplies.

Strips come in order ``s`` = 0 to ``4n - 1`` for each row, and rows follow in
the order of their descriptors. The engine holds eight strips. It accepts a
strip's beats when it can, which may be well before the row that uses it
starts; the order is the only contract.

Decision stream
---------------

One beat for each 8x8 block, in issue order:

========= ============ ==============================================
Bits      Field        Meaning
========= ============ ==============================================
[2:0]     ``slot``     from the CTU header
[8:3]     ``ctu_col``  from the CTU header
[11:9]    ``blk_x``    block column inside the CTU, ``i mod 8``
[14:12]   ``blk_y``    block row ``j``
[15]      ``skip``     skip forced
[16]      ``zero``     every kept level of the block is zero
[18:17]   ``cost``     cost class
[22:19]   ``ref_idx``  from the CTU header
[36:23]   ``vec_x``    carried vector, horizontal, quarter samples
[50:37]   ``vec_y``    carried vector, vertical, quarter samples
[63:51]   ``rate``     estimated rate of the block, in quarters of a bit
========= ============ ==============================================

Function
--------

Each 8x8 block (i, j) of CTU ``c`` (``c = i / 8``) is decided as follows. All
arithmetic is on integers, ``>>`` is an arithmetic shift (rounding towards
minus infinity), and ``clamp(a, lo, hi)`` is ``min(max(a, lo), hi)``.

Contexts
~~~~~~~~

Every decided block leaves a context: its ``skip`` flag, its carried vector,
its ``ref_idx`` and its cost class.

* The left context is that of block (i - 1, j). It is available when ``i >= 1``
  and its ``ref_idx`` equals the block's own.
* For ``j >= 1`` the above context is that of block (i, j - 1) of the same
  row, always available.
* For ``j = 0`` the above context is that of block (i, 7) of the previous CTU
  row of the same slot. It is unavailable when the header has ``first_row``
  set, or when its ``ref_idx`` differs from the block's own. For a column
  beyond the end of that row it is undefined.

Candidate and carried vector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate vector is:

1. the left context's vector, if the left context is available and skipped;
2. else the above context's vector, if the above context is available and
   skipped;
3. else the block's coarse vector from the descriptor.

The carried vector of the block is its candidate, whether or not the block is
skipped. For example, a block whose left neighbour was coded with (8, 0), whose
above neighbour was skipped with (0, 0) and whose coarse vector is (40, 0)
carries (0, 0).

Prediction
~~~~~~~~~~

With the candidate (``cx``, ``cy``) in quarter samples::

    fx = clamp((cx + 2) >> 2, -24, 24)
    fy = clamp((cy + 2) >> 2, -32, 32)

For 4x4 block ``q`` of the 8x8 block::

    x  = 8i + 4 sx
    y  = 8j + 4 sy
    rx = clamp(x + fx, 0, 64n - 4)
    ry = y + fy

The prediction ``P[v][u]`` is the reference sample at picture column
``rx + u`` and window row ``ry + v + 32`` (``u``, ``v`` = 0 to 3). The clamp of
``fx`` comes before the clamp into the picture, so a block at ``x = 40`` with
``cx = -120`` (``fx = -24``) reads from column 16, not 10.

Residual, energy and transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the source ``S[v][u]``::

    e[v][u] = S[v][u] - P[v][u]
    E       = sum of e[v][u]^2 over the 16 samples

The transform is the codec's 4x4 core transform with matrix::

    M = [[64,  64,  64,  64],
         [83,  36, -36, -83],
         [64, -64, -64,  64],
         [36, -83,  83, -36]]

    T[v][k]  = (sum over u of M[k][u] e[v][u] + 1) >> 1
    C[m][k]  = (sum over v of M[m][v] T[v][k] + 128) >> 8

``k`` is the horizontal and ``m`` the vertical frequency. The engine keeps the
first ``KEPT_COEFFS`` positions of the codec's up-right diagonal scan, given
as (k, m)::

    (0,0) (0,1) (1,0) (0,2) (1,1) (2,0) (0,3) (1,2) (2,1) (3,0) (1,3) (2,2)

Quantization and rate
~~~~~~~~~~~~~~~~~~~~~

With ``F = [26214, 23302, 20560, 18396, 16384, 14564]``, the CTU's ``qp`` and
its copy of the dead-zone offset ``dz``, each kept coefficient gives::

    level = (|C| * F[qp mod 6] + (dz << (qp/6 + 10))) >> (qp/6 + 19)

so the offset is ``dz/512`` of a quantizer step at every QP. The rate of the
4x4 block is::

    R = sum over kept positions of table[min(level, 15)]

Decision
~~~~~~~~

::

    t      = E - ((lambda * R) >> 7)
    margin = t0 + t1 + t2 + t3           (the four 4x4 blocks)
    zero   = every kept level of the four blocks is 0
    skip   = zero or margin < offset[qp]
    cost   = 0 if skip, else 3 if margin >= 65536, else 2 if margin >= 4096,
             else 1
    rate   = (R0 + R1 + R2 + R3) >> 1

``offset[qp]`` is the CTU's copy of its skip offset. ``t`` fits 22 bits and
``margin`` 24 bits, both signed, so nothing saturates.

Ordering where requests meet
----------------------------

=============================================== =================================
Requests                                        Outcome
=============================================== =================================
configuration beat and CTU header               stream order, as above
two CTU headers when both slots are busy        the second waits in the port's
                                                buffer, and ``desc_ready`` is low
                                                once the buffer is full
fill beat and window read                       no read sees a strip before all
                                                32 beats of it are written, and
                                                no beat overwrites a strip that
                                                a later block of its row can read
context read and context write on one cycle     the write waits a cycle; a block
                                                always reads the context left by
                                                the previous row of its slot
decision output and ``dec_ready`` low           the decision is held, and issue
                                                stops once nine decisions are
                                                held or in flight, one of them
                                                on ``dec_data``
beat offered in a reset cycle                   not accepted (ready low)
=============================================== =================================

Reset
-----

``rst_n`` is sampled at each rising edge. The engine is in reset during every
cycle that follows an edge at which ``rst_n`` was low. Before the first edge at
which ``rst_n`` is low the outputs are unknown.

* In those cycles ``desc_ready``, ``src_ready``, ``fill_ready`` and
  ``dec_valid`` are low. In the first cycle after the last of them, the readies
  are high and a beat offered there is accepted normally.
* A beat accepted at the edge where ``rst_n`` is first seen low is lost with
  the rest of the traffic in the engine. A decision taken at that edge is
  valid.
* Reset empties every FIFO, drops every CTU, every held strip and every
  decision not yet taken, and returns the engine to the start of a row.
* The configuration registers and the memories (window and above contexts)
  keep their contents.

After every reset, and after power-up, the core must send the whole
configuration (both rate table halves, all 52 skip offsets and the dead-zone
offset) before the first header, and the first row of every slot must carry
``first_row``. It then restarts each stream from the start of a row. A row cut
by a reset may already have overwritten part of its slot's above contexts, so
its replay must not read them.

Throughput
----------

The figures here hold when every stream offers a beat in every cycle and
``dec_ready`` is high. In the middle of a row the engine takes one CTU every
384 cycles: 256 cycles of 4x4 blocks and 128 fill beats. A row of ``n`` CTUs
sent on its own takes 384 n + 53 cycles from its first source beat to its last
decision for ``n`` = 2 to 60, and 447 cycles for ``n`` = 1. Rows sent back to
back take 384 n cycles each, within 10 cycles, counted from the last decision
of the row before.
