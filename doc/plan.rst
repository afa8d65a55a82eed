===========================================
teignmouth_hdr specification and floorplan
===========================================

teignmouth_hdr rebuilds a linear HDR value at every pixel of a 2048 x 2048
sensor whose 2x2 exposure pattern gives each quad four exposure times. It
takes two 12-bit pixels per clock on pix_clk (165 MHz), gives two 20-bit
pixels per clock, and keeps its datapath on a supply (VDD_HDR) that an
off-chip load switch can cut. Each output value is a locally steered kernel
regression over the exposure-scaled samples around the pixel. The block is
one flat level in IHP SG13G2 with twenty RM_IHPSG13_1P_256x48_c2_bm_bist
SRAMs.

The design described here is the 165 MHz grade, release 2.1.
Releases 1.0 and 1.1 ran pix_clk at 150 MHz. The grade keeps their function,
ports, pins, outline, supply taps, power intent, modes and latency, and
section Speed grade 165 MHz gives what changes.

This document is the specification. Ports, registers and what is seen at
them are tabled in the interface notes. The reference model follows the
arithmetic below bit for bit.

Notation
========

- Row ``r`` and column ``x`` count from 0 at the top left. A pair ``k``
  holds columns ``2k`` (pixel 0) and ``2k+1`` (pixel 1).
- A quad ``(q, k)`` holds rows ``2q, 2q+1`` and columns ``2k, 2k+1``.
- The exposure position of a sample is ``p = 2*(r mod 2) + (x mod 2)``.
- ``R`` is the frame height in rows: FRAME_ROWS with bit 0 cleared, then
  clamped to 8..2048.
  The width is always 2048 columns (1024 pairs).
- ``>>`` on a signed value is an arithmetic shift (rounds toward minus
  infinity). ``sat_u(n, v)`` clamps to ``[0, 2^n - 1]`` and ``sat_s(n, v)``
  to ``[-2^(n-1), 2^(n-1) - 1]``.

Normal operation
================

Line and frame timing
---------------------

A line lasts 2248 pixel times, which is 1124 clocks. Its 1024 pairs arrive
on 1024 consecutive clocks with ``pi_valid`` high, ``pi_sof`` on pair 0 of
row 0 and ``pi_eol`` on pair 1023 of every row. A frame of the full sensor
is 2224 lines, so 66 frames/s needs 2224 x 1124 x 66 = 164.99 MHz. Releases
1.0 and 1.1 gave 60 frames/s at 150 MHz (149.99 MHz needed).

The block needs, from its source:

- every line of a frame exactly 1024 consecutive valid pairs, and the same
  line period ``P`` (first pair to first pair) on every line of the frame,
  with ``P`` at least 1064 and at most 65,534 clocks;
- at least three idle line periods between the last row of a frame and the
  next ``pi_sof``.

A source may send more rows than the frame has (embedded-data rows, for
example). An HDR frame ignores every row after row ``R-1`` until the next
``pi_sof``. Such rows, at the frame's line period ``P``, may take the place
of the three idle line periods, so the next ``pi_sof`` may still come ``4P``
clocks after the first pair of row ``R-1``. A bypass frame passes them like
any other row.

Configuration packets (``pi_pkt`` with ``pi_valid``) may arrive on any clock
without a pixel, including in horizontal blanking inside a frame.

Latency
-------

In HDR mode output pixel ``(c, x)`` leaves exactly ``3P + D`` clocks after
input pixel ``(c, x)`` entered, with ``D = 36``. Output rows 0 to R-4 are
therefore timed by input rows 3 to R-1. The last three output rows have no
input row behind them, and the block times them from its own line counter:
output row ``R-3+j`` (j = 0, 1, 2) starts ``(j+1)P + D`` clocks after input
row ``R-1`` started, with ``P`` measured between the first pairs of input
rows ``R-2`` and ``R-1``.

The three lines come from the structure tensor: the smoothed tensor of quad
row ``Q`` needs quad row ``Q+1``, which is complete only when input row
``2Q+3`` arrives. The 36 clocks are the depth of the coefficient path, since
the samples wait in the window while the coefficients are formed.

.. table:: Latency budget in clocks

   ================================================================ ======
   step                                                             clocks
   ================================================================ ======
   input register (always-on) and input-stage register                   2
   linearize, then window entry (exposure scale and flags)               3
   look-ahead to the right edge of the tensor support (pair k+2)         2
   quad value and its log2                                               2
   gradient                                                              1
   tensor products and 3x3 smoothing                                     2
   steering solver                                                      10
   coefficient broadcast to the lanes                                    1
   lane weight (quadratic form and table)                                2
   product                                                               1
   adder trees                                                           3
   normalizing divide                                                    6
   output select and output register (always-on)                         1
   total                                                                36
   ================================================================ ======

In bypass the output follows the input by exactly ``B = 3`` clocks (input
register, bypass register, output register).

Arithmetic
==========

Every step below is exact integer arithmetic. The RTL pipelines it and the
model computes it directly, and both must give the same bits.

Linearization
-------------

A raw 12-bit sample ``a`` is linearized by four segments. With
``K0 = 0``, ``B0 = 0`` and the registers KNEE1..3, BASE1..3 and
SLOPE0..3, the segment is the highest ``i`` with ``a >= Ki``, and

``lin = sat_u(12, Bi + (((a - Ki) * SLOPEi) >> 4))``

SLOPE is unsigned with four fraction bits. Knees are meant to rise; if they
do not, the rule above still holds, so the highest index whose knee the
sample reaches wins. The reset values (knees and bases
4095, slopes 16) give ``lin = a``.

From release 2.4, a full-scale sample (``a = 4095``) gives ``lin = 4095``
whatever its segment, unless RAW_CLIP_OFF is 1. With a companding curve the
top segment can map full scale below SAT_LEVEL, and a clipped sample would
then count as valid. The RTL forces offset bit 11 and slope bit 7 of such a
sample at the knee-compare register, so the product alone passes 4095 and
the existing saturation gives 4095.

Exposure scale and flags
------------------------

At window entry every linear sample ``lin`` at position ``p`` becomes

- ``s = lin * RATIOp`` (20 bits, RATIO is 8 bits unsigned),
- ``sat = (lin >= SAT_LEVEL)``, ``dark = (lin < NOISE_LEVEL)``,
- ``flag = sat | dark``.

Frame edges
-----------

Samples outside the frame are mirrored about the edge row or column, which
keeps the exposure position: row ``-r`` stands for ``r``, row ``R-1+r`` for
``R-1-r``, column ``-x`` for ``x`` and column ``2047+x`` for ``2047-x``.
Quantities on the quad grid (log2 quad values and tensors) are clamped
instead: quad row ``-1`` stands for row 0, row ``R/2`` for ``R/2-1``,
quad column ``-1`` for 0 and 1024 for 1023.

Quad value and log2
-------------------

For quad ``(q, k)`` let ``n`` be the number of unflagged samples among its
four and ``S`` the sum of their scaled values. With
``M = {0, 16384, 8192, 5461, 4096}`` indexed by ``n``:

- ``n > 0``: ``v = sat_u(20, (S * M[n]) >> 14)``;
- ``n = 0``: ``v = 2^20 - 1`` if any of the four has ``sat``, else 0.

``L = log2q(v)`` is 12 bits: 0 for ``v = 0``; otherwise
``L = 128*e + f``, where ``e`` is the index of the leading one of ``v``
(0 to 19) and ``f`` the 7 bits below it (``(v << 7 >> e) mod 128``).

Gradient and tensor
-------------------

For every quad, with clamped neighbours:

- ``gx = L(q, k+1) - L(q, k-1)``, ``gy = L(q, k) - L(q-1, k)`` (13 bits
  signed);
- ``T11 = sat_u(16, (gx*gx) >> 8)``, ``T22 = sat_u(16, (gy*gy) >> 8)``,
  ``T12 = sat_s(16, (gx*gy) >> 8)``.

The vertical difference looks up, never down, because quad row ``q+1`` is
not available when the tensor of row ``q`` is needed.

The smoothed tensor of quad ``(Q, k)`` is the sum of the tensors of the nine
quads ``(Q+i, k+j)``, ``i, j`` in ``{-1, 0, 1}``, clamped at the edges:
``J11``, ``J22`` are 20 bits unsigned and ``J12`` 20 bits signed.

Steering solver
---------------

With the regularizer ``lambda`` (REGULARIZER) and scale ``gamma``
(KERNEL_SCALE, four fraction bits):

1. ``a = J11 + lambda``, ``c = J22 + lambda``, ``b = J12``.
2. ``d = max(a*c - b*b, 1)`` (41 bits signed before the max).
3. ``h`` is the index of the leading one of ``d`` and ``j = (39 - h) >> 1``,
   so that ``m = d << 2j`` lies in ``[2^38, 2^40)``. The table index is
   ``i = m >> 34`` (16 to 63) and
   ``RT[i] = floor(2^18 / sqrt(i) + 0.5)`` (17 bits).
4. ``C11 = sat_u(12, (a * RT[i] * gamma) >> (35 - j))``,
   ``C22 = sat_u(12, (c * RT[i] * gamma) >> (35 - j))``,
   ``C12 = sat_s(12, (b * RT[i] * gamma) >> (35 - j))``.

So ``C = gamma * J' / sqrt(det J')`` with four fraction bits, which equals
``gamma * R(theta) diag(sigma, 1/sigma) R(theta)^T``: orientation, elongation
and scale come from one reciprocal square root and no angle.

Lane weight
-----------

Every pixel of quad ``(Q, k)``, that is of output rows ``2Q`` and ``2Q+1``
and columns ``2k`` and ``2k+1``, uses that quad's ``C``. Lane ``t`` of a pixel
has a fixed offset ``(dx, dy)`` from the pixel, with ``dx`` counting columns
to the right and ``dy`` rows down. For TAPS = 21 the offsets are the 21 points with
``dx^2 + dy^2 <= 5``; TAPS = 9, 13 and 25 take ``<= 2``, ``<= 4`` and
``<= 8``. Each lane forms

- ``u = C11*dx*dx + 2*C12*dx*dy + C22*dy*dy`` (signed);
- ``idx = min(max(u, 0) >> 2, 255)``;
- ``W[idx] = floor(255 * exp(-idx / 16) + 0.5)``;
- ``w = 0`` for a flagged sample, else ``max(W[idx], 1)``.

An unflagged sample therefore always weighs at least one LSB.

Regression and divide
---------------------

For each pixel, ``num = sum(w * s)`` (33 bits) and ``den = sum(w)`` (13 bits)
over its TAPS lanes. The output is

- ``den = 0``: ``y = 2^20 - 1`` when any of the four samples of the pixel's
  own quad ``(q, k)`` (rows ``2q``, ``2q+1`` and columns ``2k``, ``2k+1``) has
  ``sat``, else ``y = 0``;
- otherwise ``y = sat_u(20, quotient)``, where the quotient is the
  normalized reciprocal below.

With ``h`` the index of the leading one of ``den``:

1. ``dn = den << (12 - h)`` lies in ``[4096, 8192)``; ``i = (dn >> 6) - 64``.
2. ``r0 = RD[i] = floor(2^23 / (129 + 2i) + 0.5)`` (17 bits).
3. ``e = 2^29 - dn * r0``; ``r1 = (r0 * e) >> 28`` (one Newton step).
4. ``quotient = (num * r1) >> (16 + h)``.

The quotient truncates, and ``r1`` is a little below ``2^28 / dn``, so the
result can be one LSB low for an exact ratio and up to about 80 LSB low
near full scale (a relative error below 1e-4). Since every unflagged sample
weighs at least one LSB, ``den = 0`` happens only when every tap is flagged.

Every tap set holds the other three samples of the pixel's quad, so with
every tap flagged the rule for ``den = 0`` gives the quad's value ``v`` for
``n = 0`` (section Quad value and log2). The rule is taken per quad and not
on the centre sample, because with ratios far apart a quad's long exposures
can clip while its short ones are in the noise floor. A rule on the centre
sample would then give ``2^20 - 1`` on one row of the quad and 0 on the
other.

This rule is functional ECO 1, which release 1.1 carries. Release 1.0
(commit ca54aaa) gives the scaled centre sample ``s(c, x)`` for ``den = 0``,
whatever its flags, and differs from release 1.1 in nothing else that the
ports show.

Bypass
------

In bypass each output pixel is the raw input sample, zero-extended:
``po_data = {8'b0, a1, 8'b0, a0}``.

Configuration
=============

Packets carry ``{address[7:0], data[15:0]}`` on ``pi_data[23:0]``. A packet
writes the programmed register at its address at once. Unknown addresses
are ignored. The programmed registers are copied into the working registers
on the clock after the one that takes a ``pi_sof`` (so a packet on any clock
before ``pi_sof`` counts for that frame), and every unit reads only the working
registers, so every pixel of a frame sees one complete set. A packet in the
same clock as nothing else is the only kind: a clock carries a pixel pair or
a packet, never both. Registers are listed in the interface notes.

Both copies are always-on, so the block wakes with its configuration.

Modes and power
===============

Frame mode
----------

Each frame is either an HDR frame or a bypass frame, decided on the clock
that takes its ``pi_sof``. It is an HDR frame when

- the switched domain is up (the power control is in its ON state and the
  switched reset has released),
- ``pm_hdr_req`` is high and no power-down has been started since,
- and the memory test is neither running nor pending.

The output select follows the mode of the frame, and switches at the input
start of frame. An HDR frame's last output row has left by then (three idle
lines suffice, since ``P > D + 1024``), and a bypass frame's output ends
``B`` clocks after its last input, so the two never overlap at the output.

``pm_rst_n`` puts the power control in OFF at once, but the power state
reaches pix_clk two clocks later. A frame whose start is taken on one of
those two clocks is first decided as HDR. The bypass register takes the
first two pairs of every HDR frame as well, so when the OFF state arrives
within them, the frame turns into a bypass frame, the output select takes
those pairs from the bypass, and the frame leaves whole at latency ``B``.
When the synchronizer resolves a cycle late, a frame started on the first
clock after the fall is instead taken as an HDR frame that ``pm_rst_n``
ends, and none of its pairs leaves.

Power-down and wake
-------------------

``pm_hdr_req`` and ``pm_hdr_ack`` are a four-phase handshake. The power
manager closes the load switch before it raises ``pm_hdr_req`` and opens it
only after ``pm_hdr_ack`` has fallen. ``pm_hdr_req`` must stay low until
``pm_hdr_ack`` falls.

The decision to stop is taken on pix_clk. The synchronized request going
low makes the next start of frame a bypass frame. Once the last HDR frame's
output has left and no memory test is running, pix_clk logic reports the
pipeline drained, and only then does the power control (pm_clk) isolate,
hold the switched reset, close the switched clock gate, pull every
always-on signal into the switched domain low, and drop ``pm_hdr_ack``.

Wake is the reverse: on ``pm_hdr_req`` high the power control lets the
always-on signals through, opens the clock gate with the reset held,
releases the reset, lifts isolation and raises ``pm_hdr_ack``. HDR resumes
at the next start of frame.

Each step of either sequence lasts four pm_clk cycles. ``pm_hdr_ack`` rises
on the 19th rising edge of pm_clk after ``pm_hdr_req`` rises (two
synchronizer edges, one edge to leave OFF and four steps of four), or on
the 20th when the synchronizer resolves a cycle late, so a wake takes about
770 ns. On power-down, pix_clk reports drained on the clock after the last
output pair of the last HDR frame appears on ``po_*``, or within five clocks
of ``pm_hdr_req`` falling when no HDR frame or memory test is in flight.
``pm_hdr_ack`` falls on the 19th or 20th rising edge of pm_clk after that
report.

The sequence is never abandoned halfway. A request that falls during a wake
lets the wake finish, raises ``pm_hdr_ack`` and then powers down, and
``pm_hdr_ack`` then falls on the 19th or 20th rising edge of pm_clk after it
rose. If ``pm_hdr_req`` is high again when ``pm_hdr_ack`` rises, the block
stays on. A request that returns during a power-down lets it finish, drops
``pm_hdr_ack`` and then wakes, and ``pm_hdr_ack`` then rises on the 17th
rising edge of pm_clk after it fell (the 18th if the request
returns less than one pm_clk cycle before the fall, and one edge later in
each case if its synchronizer resolves late). A frame whose
``pi_sof`` comes before the synchronized ON state reaches pix_clk, or before
the switched reset has released, is a bypass frame, which includes a frame
that starts on one of the first four clocks that take ``pi_*`` after
``pix_rst_n``.

The drained report holds until the power control leaves ON, and a memory
test requested after it is refused (section Memory test), so no test can
start under a power-down that has been reported. The power control waits
in ON for the report across ``pix_rst_n``, which clears the stop in the
pix_clk logic. A copy of the stop, fed by synchronizers of the power state
and the request of its own, is therefore cleared only when both resets are
asserted together, and it sets the stop again after ``pix_rst_n``. The
power-down then completes, with its report on the sixth clock after
``pix_rst_n`` rises. In test mode the two reset pins clear the copy
directly, as they clear every flop of their own domain there.

The source must deliver whole frames. An HDR frame that stops short never
gives its last output row, and power-down and the memory test then wait
until a reset.

Isolation and input gating
--------------------------

Every switched output into the always-on domain passes an AND gate built
from an ordinary cell (``hdr_iso_clamp``) and reads 0 while isolation is on.
Every always-on signal into the switched domain passes the same kind of gate
and is held at 0 while the switched rail may be off. The antenna diodes
that routing puts near sinks inside the switched region would otherwise
carry current from a high always-on net into the unpowered rail. The
switched clock stops low and the switched reset (active low) is asserted
while gated, so both are safe.

The power control's steps reach the gates and the switched reset through
pix_clk synchronizers. The input gates stay open, and the switched reset
released, for as long as the output clamps are open, so after ``pm_rst_n``
both close on or after the clock edge that closes the clamps and the
always-on side never samples a switched output that the reset changes
between its clock edges. The switched reset is requested to release only
with the input gates open, the clock running and the reset step reached,
so it always releases from its synchronizer's second stage, a timed
register, also after ``pix_rst_n``.

Resets
======

``pix_rst_n`` and ``pm_rst_n`` assert asynchronously and release
synchronously through two flops. A transfer on ``pi_*`` is taken from the
third rising edge of pix_clk after ``pix_rst_n`` rises, and ignored before.

- ``pix_rst_n`` alone resets the always-on pix_clk logic (configuration to
  its reset values) and the switched domain. The power control keeps its
  state. The output is idle until the next ``pi_sof``.
- ``pm_rst_n`` alone returns the power control to OFF at once, with
  ``pm_hdr_ack`` low, and two clocks later the clamps and input gates close,
  the switched reset is held and the clock stops. An HDR frame in flight
  ends (``po_valid`` stays low) and the next frame goes through the bypass.
  ``pm_hdr_req`` is ignored in reset.

Memory test
===========

A rising edge on ``bist_start`` (asynchronous, synchronized on pix_clk)
requests a March test of all twenty SRAMs through their BIST ports. The
request waits until no HDR frame is in flight, then the test runs on
pix_clk, and every frame that starts while it is pending or running is a
bypass frame. A power-down waits until the test has finished. If the
switched domain is off when the request comes, or a power-down has already
been reported drained, the test does not run and ``bist_done`` and
``bist_fail`` rise together within three clocks of the request, and
``bist_done`` stays high if it was.

``bist_done`` and ``bist_fail`` are always-on registers, cleared by the next
request and held across a power-down. A rising edge while a test is pending
or running is ignored, and ``bist_start`` held high through a reset is not a
request. If the switched domain goes down under a pending or running test
(``pm_rst_n``), ``bist_done`` and ``bist_fail`` rise together within three
clocks of the fall of ``pm_rst_n``. The time from request to ``bist_done``
is given at the ports (teignmouth_hdr interface, section Memory test).
``A_MEN`` and ``A_BIST_MEN`` are low in the clock before and after
``A_BIST_EN`` changes, as the SRAM datasheet requires.

The March test is March C- over every word with the data backgrounds all
zeros and all ones (10 operations a word, 2 x 10 x 256 = 5120 accesses,
plus set-up).

Test
====

Scan: ten chains, never across a clock or a power domain.
``scan_in[7:0]`` feed eight switched pix_clk chains, ``scan_in[8]`` the
always-on pix_clk chain and ``scan_in[9]`` the pm_clk chain. Shift runs at
25 MHz on both clocks. ``test_mode`` forces isolation off, the input gates
open, the switched reset from ``pix_rst_n`` and the switched clock gate
open, and puts every clock gate's test enable high during shift.

Units and memories
==================

.. table:: Units

   ============== =================== ========== ===============================
   unit           module              domain     contents
   ============== =================== ========== ===============================
   packets        hdr_pkt_decoder     always-on  separates packets from pixels
   configuration  hdr_config          always-on  programmed and working registers
   bypass         hdr_bypass          always-on  raw pixels at fixed latency
   frame control  hdr_frame_ctrl      always-on  frame mode, drain, memory test request
   power control  hdr_power_ctrl      pm_clk     handshake, isolation, reset, gates
   clamps         hdr_iso_clamp       always-on  AND gates both ways
   output select  hdr_out_select      always-on  mode mux and output registers
   input stage    hdr_input_stage     switched   linearize, pack four samples a word
   line buffers   hdr_line_buffer     switched   twelve SRAMs, six rows
   window         hdr_window          switched   rows, mirroring, scale and flags
   tensor         hdr_tensor          switched   quad values, gradients, eight SRAMs
   solver         hdr_solver          switched   steering matrix
   regression     hdr_regression      switched   2 x TAPS lanes, four trees, two dividers
   memory test    hdr_bist            switched   March C- on all SRAMs
   ============== =================== ========== ===============================

Line buffers: row slot ``r mod 6`` and half ``h`` (columns below or above
1024) select one of twelve SRAMs of 256 words, four linear samples a word.
In each pair of clocks every active SRAM is read once, and the slot of the
oldest row is written in the other clock, three words behind the read
address, so a word is read before it is overwritten.

Tensor store: quad row ``q`` is kept in slot ``q mod 2``, four SRAMs a slot,
interleaved by quad column modulo 4, one tensor ``{T22, T12, T11}`` a word.
The tensor of quad row ``Q+1`` is computed from the window on both output
rows of quad row ``Q``, and written on the second one.

SRAM read data goes into a register at the macro pins with no logic before
it, since clock to ``A_DOUT`` is 5.26 to 5.57 ns at the slow corner.

Pipeline and unit boundaries
============================

Register counts below are from the edge that takes a pair at the pins.
The always-on input register is register 1 and the always-on output
register is register 36, so ``D = 36``.

- hdr_aon input register (1), then through the input gates into hdr_core.
- hdr_core front (input stage, line buffers, window, tensor, solver):
  registers 2 to 22. The steering coefficients of pair ``k`` leave register
  22. The thirty samples of its window (rows ``c-2`` to ``c+2``, columns
  ``2k-2`` to ``2k+3``, mirrored, scaled and flagged) and the saturation
  bit of the centre pair's quad leave the window's register 24, two clocks
  later, beside the lanes' weight registers. Up to release 2.1 they left
  register 22 with the coefficients and waited two clocks in the
  regression.
- hdr_regression: registers 23 to 35 (broadcast 1, lane weight 2, product 1,
  adder trees 3, divide 6). The samples enter its register 25. Its inputs
  are unregistered and its outputs come straight from register 35.
- hdr_iso_clamp (AND gates), then hdr_out_select's mux into the output
  register (36).

hdr_solver has exactly 10 registers from its inputs (smoothed tensor) to its
outputs (steering coefficients), inputs unregistered and outputs from its
last register.

Module boundaries
=================

hdr_core (switched) sees only gated signals from hdr_aon, and all its
outputs pass the clamps. Its ports:

.. table:: hdr_core ports

   =================== ===== ======= ===============================================
   port                dir   width   meaning
   =================== ===== ======= ===============================================
   clk                 in    1       pix_clk behind the domain clock gate
   rst_n               in    1       switched reset, synchronized in hdr_aon
   scan_en, test_mode  in    1 each  scan controls
   scan_in, scan_out   inout 8       switched chains (outputs tied low until stitched)
   in_valid            in    1       a pair of an HDR frame (packets and bypass frames removed)
   in_sof, in_eol      in    1 each  markers of that pair
   in_data             in    24      the pair, as on pi_data
   cfg_ratio           in    32      {RATIO3, RATIO2, RATIO1, RATIO0}, working copy
   cfg_sat_level       in                                           12
   cfg_noise_level     in                                           12
   cfg_knee            in    36      {KNEE3, KNEE2, KNEE1}
   cfg_base            in    36      {BASE3, BASE2, BASE1}
   cfg_slope           in    32      {SLOPE3, SLOPE2, SLOPE1, SLOPE0}
   cfg_kernel_scale    in                                            8
   cfg_regularizer     in                                           16
   cfg_frame_rows      in    12      already even and within 8..2048
   bist_go             in    1       one-clock pulse: run the memory test now
   bist_busy           out   1       the memory test is running
   bist_end            out   1       one-clock pulse when it finishes
   bist_fail           out   1       valid with bist_end
   out_valid           out   1       output pair (from register 35)
   out_sof, out_eol    out   1 each
   out_data            out                                          40
   frame_done          out   1       one-clock pulse with the last output pair of a frame
   =================== ===== ======= ===============================================

in_valid is registered in hdr_aon (register 1), so hdr_core's first
register takes it as register 2.

hdr_regression (parameter TAPS) takes, unregistered, ``in_valid``,
``in_sof``, ``in_eol``, ``c11[11:0]``, ``c12[11:0]`` (signed), ``c22[11:0]``,
``sample[4:0][5:0][19:0]`` and ``flag[4:0][5:0]`` (row index 0 is row
``c-2``, column index 0 is column ``2k-2``), in release 1.1 also
``quad_saturated`` (the centre pair's quad has a saturated sample), and
``test_enable``. From release 2.2 the samples, flags and quad bit arrive
two clocks after ``in_valid`` and the coefficients. It gives
``out_valid``, ``out_sof``, ``out_eol`` and ``out_data[39:0]`` from its
thirteenth register.

hdr_solver takes, unregistered, ``in_valid``, ``j11[19:0]``, ``j12[19:0]``
(signed), ``j22[19:0]``, ``regularizer[15:0]`` and ``kernel_scale[7:0]``, and
gives ``out_valid``, ``c11``, ``c12``, ``c22`` from its tenth register.

hdr_bist drives the BIST ports of all twenty SRAMs alike
(``bist_enable``, ``bist_memory_enable``, ``bist_write``, ``bist_read``,
``bist_address[7:0]``, ``bist_write_data[47:0]``) and reads
``read_data[19:0][47:0]`` (line-buffer SRAMs 0 to 11 as slot * 2 + half, then
tensor SRAMs 12 to 19 as slot * 4 + column mod 4). It takes ``start`` (a
pulse) and gives ``busy``, ``done`` (a pulse) and ``fail``.
hdr_line_buffer and hdr_tensor pass the BIST port inputs to each of their
SRAMs and give out every SRAM's read data.

Floorplan and clocking
======================

The sizes below follow from the line timing, the cell library and the SRAM
macro. Figures that rest on the cell-area estimate of the units are marked
as estimates. The first synthesis replaces them.

Clock and stage budget
----------------------

pix_clk runs at 165 MHz, a period of 6.06 ns, for the 66 frames/s of
section Line and frame timing. It is timed at the slow corner (1.08 V,
125 C) with 5% OCV, 0.2 ns of setup uncertainty and 0.05 ns of hold
uncertainty. Every stage is sized for the logic that section Speed grade
165 MHz derives, and long paths are pipelined in the RTL rather than left
to the flow. Releases 1.0 and 1.1 ran pix_clk at 6.667 ns, and their
stages were sized for 5.31 ns of logic.

SRAM read and hold timing
-------------------------

Read data goes into a register at the macro pins with no logic before it,
and the SRAM clock branch arrives ahead of the register leaves. At 165 MHz
the read fits only because of that lead, as section Speed grade 165 MHz
shows. At 150 MHz the read left 0.39 ns without a lead, and release 1.x's
branch ran 0.5 to 0.8 ns early.

Hold on the SRAM inputs is about 1 ns at the slow corner and 0.5 to 0.6 ns
at the fast corner. It applies to ``A_DIN``, ``A_ADDR`` and the enables of
both ports, 119 pins a macro or 2,380 in all. The bit masks (``A_BM``,
``A_BIST_BM``) and ``A_DLY`` are tied in the wrapper and carry no path. The
early branch adds its lead to every one of these hold paths, on top
of the launching register's clock to Q, and delay cells in the channels make
up the rest. The inputs come straight from registers at the pins, so the
setup they give up to the early clock is spare.

Outline
-------

The outline holds the cells and the twenty SRAMs at 62% utilization and is
1.6 times as wide as it is tall:

``H = sqrt((A_cells + 20 * A_sram) / (0.62 * 1.6))``, ``W = 1.6 * H``

with ``A_sram = 596.48 x 118.78 = 70,849.89 um2`` (1.417 mm2 for twenty).
The estimate ``A_cells = 1.8 mm2`` gives 5.19 mm2, ``H = 1801 um`` and
``W = 2881 um``, which we take as 2880 x 1800 um (estimate): 6000 sites of
0.48 um across and 476 rows of 3.78 um. The first synthesis gives the real
cell area, and the outline from it becomes a limit at RTL freeze.

At RTL freeze (commit bcfc6f8) synthesis gives 1,394,094 um2 of cells,
2,811,092 um2 with the SRAMs. At 62% that is a core of 4.534 mm2, which
rounds to 5,617 sites and 444 rows, a core of 2696.16 x 1678.32 um (62.1%).
With the margins of 6.72 um and 7.56 um the die is 2709.60 x 1693.44 um
(4,588,545 um2, 1.600:1).

Always-on strip
---------------

The always-on domain is the bottom 20 rows, 20 x 3.78 = 75.6 um, over the
full width (0.218 mm2). An even row count puts the boundary on a VSS rail,
so no rail is cut and the n-wells of the two domains never meet.

The strip holds, from west to east, the input registers and the packet
decoder, then the bypass, the frame and power control and the test logic,
then the clamps, the output select and the output registers. The pixel pins
sit in the strip's rows on the west and east edges. The other pins are on
the south edge near the middle. The strip's units come to about 4,500 cells,
about 0.08 mm2 or 36% of it (estimate).

SRAM strips and channels
------------------------

The SRAM is 596.48 x 118.78 um, with its signal pins on Metal2 along one long
edge and obstructions on Metal1 to Metal4. Rotated by 90 degrees it stands
as a vertical strip 118.78 um wide and 596.48 um tall, so Metal5 runs east to
west over it, along the data flow. The two strips of a pair are mirrored to
face one pin channel, and pairs stand 5 um apart. The channel mouths face the
middle band.

.. table:: SRAM tiers

   ============ ========================== ======== ==================================== ================= ===============
   tier         strips                     channel  width (um)                           x (um)            y (um)
   ============ ========================== ======== ==================================== ================= ===============
   line buffer  12, one pair a row slot    70 um    6 x (2 x 118.78 + 70) + 5 x 5        10 to 1880.36     1200 to 1796.48
                (its two halves)                    = 1870.36
   tensor       8, in four pairs           65 um    4 x (2 x 118.78 + 65) + 3 x 5        60 to 1285.24     90 to 686.48
                                                    = 1225.24
   ============ ========================== ======== ==================================== ================= ===============

A 70 um channel has about 145 tracks on each of Metal2 and Metal4 (0.48 um
pitch), and a 65 um channel about 135. A line-buffer channel carries about
120 functional nets out of its mouth: the read data muxed between the two
halves, the address, the write data, the enables and the BIST inputs. The
memory test reads every SRAM's data on its own, which adds the other half's
48 read bits unless the comparison is made beside the channel (estimate).

Regions
-------

.. table:: Regions of the first floorplan

   ================ ============================ ============== ======= ======================================== ===========
   region           x (um)                       y (um)         mm2     contents                                 cells
                                                                                                                 (estimate)
   ================ ============================ ============== ======= ======================================== ===========
   always-on strip  0 to 2880                    0 to 75.6      0.22    as above                                 4,500
   west lane        0 to 60                      75.6 to 687    0.04    input stream from the strip to the
                                                                        input stage
   tensor tier      60 to 1285                   90 to 686.5    0.73    8 SRAMs, read registers in the channels
   middle band      0 to 1880                    687 to 1200    0.96    input stage and line-buffer control      35,000
                                                                        (west), memory test, tensor unit over
                                                                        the tensor channels, solver, window
                                                                        (east end)
   line-buffer tier 10 to 1880                   1200 to 1796.5 1.12    12 SRAMs, read registers in the channels
   array region     1885 to 2880, and 1290 to    75.6 to 1800   2.08    regression lanes, adder trees,           65,000
                    1885 below y = 687                                  dividers, output stage at the south-east
   ================ ============================ ============== ======= ======================================== ===========

At about 17 um2 a cell (1.8 mm2 over about 105,000 cells), the array region
is at 54% before scan and the middle band at 62% of its own area (estimate).
The middle band is the fullest region on this estimate. Its cells can use
the channel mouths and the west end of the array region, and the first
placement's density map shows whether the band must grow. The window sits
where the middle band meets the array region, so the sample buses to the
2 x TAPS lanes are short. The solver's three coefficients reach the lanes
through two register levels.

Clocks
------

- pix_clk enters on the south edge near the middle, and its root is in the
  strip. The always-on branch serves the strip, including the input and
  output registers at its west and east ends.
- The switched branch passes an always-on clock gate (``hdr_clock_gate``) in
  the strip, which the power control closes while the domain is
  off. The gated clock stops low, so it needs no input gate. The switched
  tree's buffers stand in the switched region and belong to VDD_HDR. The
  regression lanes, the tensor store and the memory test have their own
  gates below it.
- The SRAM branch (``A_CLK`` and ``A_BIST_CLK`` of every SRAM) leaves the
  switched branch ahead of the register leaves and arrives 0.65 ns earlier
  than they do.
- pm_clk enters on the south edge and drives only the power control, in the
  middle of the strip. Its crossings with pix_clk go through two-flop
  synchronizers, with a maximum delay of one pix_clk period (6.06 ns).
- In scan shift both clocks run at 25 MHz, and every clock gate is held
  open by its test enable.

Power grid and IR budget
------------------------

Both regions use Metal1 followpins, Metal5 horizontal straps 3 um wide every
30 um and TopMetal1 vertical straps 16 um wide every 50 um, for each net.
Each region has its own straps, and each region's grid reaches about 0.7 um
past the boundary, or the boundary rail's vias are added by script, because
the grid generator drops the outer rail's vias of a region that ends exactly
on a row edge. The Metal5 straps of the two nets take 6 um of every 30 um
(20%) of Metal5. Over the SRAM tiers the TopMetal1 straps reach the SRAM
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4, horizontal
once rotated) through stacked vias. Both SRAM supplies join VDD_HDR.
TopMetal2 is the chip's.

The first grid had 4 um TopMetal1 straps over the SRAM strips only, and
one 2.4 um strap per net down each pin channel, fed from its mouth. Its
static drop was 2.66% on VDD_HDR and 2.83% on VSS (run r09), worst at the
line-buffer logic in the channels. The straps are now 16 um wide and run
whole over strips and channels (run r11). The channels keep what the
review asked for (DR-10): inside a channel the stacks from the rails give
way to one stack per rail and net, five via columns wide, as under the
narrow straps before. Elsewhere the rail stacks keep the ten via columns
and four TopVia1 columns that they had under 4 um straps, so Metal2 to
Metal4 lose no more tracks than before.

Each supply net has four taps on TopMetal1. The VDD_AON taps are spread
along the strip, and the VDD_HDR and VSS taps stand near the quadrant
centres of the switched region. Sign-off feeds the nets at these pins only.

The limit is 2% static drop at 1.25 times the peak workload's power. Static
drop is linear in current, so this equals 2% / 1.25 = 1.6% at the
workload's own power, or 19.2 mV of 1.2 V. The first estimate of VDD_HDR's
current at the workload is 100 to 125 mA, about 30 mA a tap (estimate).

We solved the strap mesh of VDD_HDR alone as a resistor network: 57
TopMetal1 and 57 Metal5 straps, a uniform load of 125 mA, ideal taps at the
quadrant centres, 12 TopVia1 cuts of 4 ohm at each crossing, followpins and
the lower via stacks left out. It gave about 14 mV worst drop, against the
19.2 mV limit (estimate). VSS carries the return of both rails and will sit
a little higher. The first IR run on the placed design sets the final
widths.

.. table:: Current density, first grid at 125 mA (estimate)

   =========== ============= ============= ============================== =========
   layer       DC limit      70% of limit  worst in the mesh solve        of limit
   =========== ============= ============= ============================== =========
   Metal5      2 mA/um       1.4 mA/um     2.5 mA in a 3 um strap         42%
   TopVia1     1.4 mA a cut  0.98 mA       4.9 mA over 12 cuts at a tap   29%
   TopMetal1   15 mA/um      10.5 mA/um    13 mA in a 4 um strap at a tap 22%
   =========== ============= ============= ============================== =========

The limits are the DCCURRENTDENSITY AVERAGE values of the kit's technology
LEF (Metal5 2, TopVia1 1.4, TopMetal1 15). The LEF gives no units. The kit's
process specification (SG13G2 Process Specification, section 2.15 Maximum
Current Densities) gives the same figures in mA per um of width and mA a
via, for 11 years at 105 C, below the 125 C of the slow corner. We apply
them as given, and the sign-off current reports are held under 70% of them.

Speed grade 165 MHz
===================

The camera's 66 frames/s mode needs pix_clk at 165 MHz, and this grade
replaces release 1.1 at the chip. Only the pix_clk period and the
handshake's max delay change in the limits. Function (ECO 1's rule
included), ports, pin places, outline, supply taps, UPF, modes, scan shift
and pm_clk (both 25 MHz) stay as they are. The latency also stays exactly
3 x 1124 + 36 = 3408 clocks, because the downstream stage's frame timing is
set for ``D = 36``. What the ports show, clock by clock, is release 1.1's.
Release 1.1's testbench and model check that, and the netlist is proved
equal to the grade's RTL.

The grade draws about 10% more supply current than release 1.1, about
199 mW at the workload (an estimate, release 1.1's 180.68 mW of run r25
scaled with the clock). The drop shares and tap cuts that follow for the
chip are in the integration notes, section Supplies.

Stage budget
------------

.. table:: Logic a stage at the slow corner (ns)

   ================================================ ============= =======
   item                                             release 1.x   grade
   ================================================ ============= =======
   period                                           6.667         6.06
   less 0.2 ns setup uncertainty                    6.467         5.86
   divided by 1.05 (OCV)                            6.16          5.58
   less clock to Q 0.44, setup 0.23, scan mux 0.18  5.31          4.73
   ================================================ ============= =======

A stage has 0.58 ns (11%) less logic than release 1.x's stages were built
for. The derate scales the path and not the period, so an endpoint's slack
at 165 MHz is its slack at 150 MHz less 0.607 ns. Every endpoint of release
1.1 under +0.607 ns therefore fails at the grade. Release 1.1's sign-off
had 208 of them (run r26), with its worst at +0.195 ns on ECO 1's
comparator, and release 1.0's worst was +0.338 ns on a lane product (run
r22).

SRAM read
---------

Clock to ``A_DOUT`` is 5.26 to 5.57 ns at the slow corner. Derated by 5%
and with 0.23 ns of setup, the read needs 6.08 ns, against 5.86 ns after
uncertainty. The SRAM clock branch must therefore lead the register leaves
by at least 0.22 ns, plus the wire to the capturing register and the skew.

The clock tree sets the lead at 0.65 ns (flow setting ``sram_clock_lead``),
which leaves about 0.43 ns for the wire and the skew. The clock stage
reports the lead that it reached in ``clock_arrivals.rpt``. Release 2.0's
run measured 0.549 to 0.678 ns at the slow corner, and its worst SRAM read,
a line-buffer A_DOUT into its read register, had +0.096 ns of setup slack
at sign-off, the worst path of that layout (run r35). Release 2.1's lead is
0.594 to 0.646 ns, and its worst SRAM read, a tensor-store A_DOUT, has
+0.478 ns (run r40). The SRAM inputs come
straight from registers at the pins, so the setup they give up to the lead
is spare.

Pixel ports
-----------

The 3.0 ns input delay of ``pi_*`` leaves 3.06 ns inside the block,
against 3.67 ns at 150 MHz, so release 1.1's worst ``pi_*`` setup slack of
+0.477 ns (run r25) becomes about -0.13 ns. That path ends at the
frame-mode flops (``hdr_frame``, ``bypass_frame``), which load from
``pi_valid``, ``pi_pkt`` and ``pi_sof`` on the edge that takes the
start-of-frame pair.

No register may be added on a ``pi_*`` path. The frame-mode flops would
then load one clock late, and the start-of-frame pair would take the
previous frame's mode (design review, finding GR-3). The gate and the two
flops, with the packet decoder, are placed at the west pins instead, on
the shortest wires. In run r31 the placer had spread them over 1 mm of the
strip, and ``pi_*`` missed by 0.115 to 0.213 ns.

The 2.7 ns output delay of ``po_*`` leaves 3.36 ns, and release 1.1's
+2.685 ns becomes about +2.08 ns.

Closing the stages
------------------

A stage that fails is mended by the first of these that works:

1. Move logic across a stage boundary into a neighbour with slack, within
   the same register count. The coefficient path keeps its 36 registers,
   and the samples stay aligned with it at the lanes.
2. Use a faster structure in the failing stage.
3. Copy a register whose fan-out dominates its path. The steering
   coefficients of a quad reach 42 lanes, and a copy for each lane group,
   placed with its lanes, adds no clock.
4. Mend it in the layout: lane groups placed beside their coefficient
   copies, sizing, buffering and the clock tree. Useful skew is allowed
   only as a scripted set of clock latencies whose reason is in the run
   record.

The lane's 8 x 20 product must stay in its one stage. Split carry-save into
the adder trees, it gives each tree 42 terms, which three 3:1 steps cannot
reduce, and split into the weight stage, it adds about 2,350 flops (design
review, finding GR-2). The speed fixes may add at most about 5% to release
1.1's synthesized cell area, so that the channels beside the SRAM strips
keep their routing.

The following are not allowed:

- a register on the coefficient path, since the latency would leave 3408
  clocks;
- a smaller OCV, uncertainty or port budget;
- a multicycle path without a proof or a testbench assertion.

Clock period
------------

The pix_clk period is set in one place, the ``clocks`` list of
``design.json`` (6.06 ns). The functional constraints read it, and so do
the netlist benches, which write it into their clock settings and print the
period they ran at, and the views check, which holds each mode's SDC and
the models to it. Crossings and reset releases are bounded at one
functional period, 6.06 ns. The scan_shift mode keeps its 40 ns and a
crossing bound of its own, 6.0 ns. No check of the grade can therefore run
at 150 MHz unnoticed.

RTL changes for the grade
-------------------------

The RTL changes only where a timing report calls for it, and each change
keeps the register count and the latency.

.. table:: RTL changes and the reports that called for them

   ================= ============================================== ==============================================
   unit              change                                         report
   ================= ============================================== ==============================================
   input stage       the sample is set against the three knees by   run r29's sign-off at 6.06 ns: the offset
                     three parallel differences, whose signs pick   registers -1.344 ns, the worst group
                     the segment, in place of compare, select and
                     subtract in a row (commit 2af5819)
   window            exposure scale and flags move into the last    the grade's first routed reports (run r29
                     sample-delay stage, which held no logic, and   among them): window entry 0.30 to 0.79 ns
                     the quads' scale reads a ratio copy of its     short; release 1.1's sign-off +0.323 ns
                     own (commit f50ed68)                           (run r26), which is -0.284 ns at 6.06 ns
   line buffer       each slot's read mux takes its own copy of     run r31's sign-off: the window row registers
                     the pair and half selects, in place of one     -0.438 ns (12 endpoints), behind a select
                     register across the tier (commit 5aa916e)      register that spans the line-buffer tier
   regression lane   none                                           run r27: every form of the product reaches
                                                                    3.5 to 3.7 ns, inside the 4.73 ns stage
   ================= ============================================== ==============================================

Run r31 is the first layout with the input stage's and the window's
changes. Its offset registers pass, although the input stage's other
registers are 0.2 to 0.3 ns short, and no window-entry endpoint misses.

Outline and utilization
-----------------------

The die stays 2709.60 x 1693.44 um, sized at RTL freeze (section Outline),
with the same pins and taps. The grade's synthesis at release 1.1's RTL
gives 1,398,041 um2 of cells, and with the twenty SRAMs (1,416,998 um2)
that is a starting utilization of 62.2% of the released core (run r29).
With the grade's RTL changes synthesis gives 1,414,169 um2, 1.4% over the
freeze's 1,394,094 um2 and within the 5% allowed, for a starting
utilization of 62.6%. Release 2.0's layout is placed at 70.04% (run r35)
and release 2.1's at 69.77% (run r40). Release 1.1 is placed at 69.5% (run
r25).

Power grid
----------

At 1.25 times the grade's power the block's own static drop must stay
within 1.49% on VSS and 1.39% on VDD_HDR, the shares that the chip's mesh
leaves at 10% more current (integration notes, section Supplies). The
grade's grid keeps release 1.x's pattern and taps, with three changes:

- TopMetal1 straps are 17 um wide in place of 16, about 67% of the
  block's area, under the kit's 70% density ceiling (run r28).
- Metal5 is 6 um wide east of each SRAM tier, in the pin channels, and
  within 70 um below the upper tier's foot for 100 um on each side of
  each of its channels. It stays 3 um elsewhere, where the middle band's
  routing runs east to west (runs r28 and r38).
- Both nets have Metal5 over every pin channel. The grid generator leaves
  none for a net with a single strap over a channel, and the sign-off
  solver then reads that strap as joined to the grid at its top end
  alone. Such a channel gets Metal5 pieces across its strap on the net's
  pitch (runs r36 and r38).

Inside the channels each rail keeps one narrowed stack per net, five cuts
a level. Full stacks there took 0.8 mV off VSS for 1,240 more tracks of
global-route overflow, and were not kept (run r37).

Power recovery: release 2.2
===========================

The chip budgets the block's power at release 1.x's 180 mW over the whole
workload run. The specification's limits now take power and static drop
over the workload frame's steady state, from its first output pair to the
end of its last input line (clocks 4739 to 37299), where the budget is
204.5 mW. Release 2.1 draws 225.48 mW there (run r42), so at least 21 mW
must go, with function, ports, pins, latency, outline, taps, UPF, modes,
scan ports and every timing limit unchanged.

Where the power goes
--------------------

Release 2.1 in the window (run r42):

=================  ========
group              mW
=================  ========
sequential         117.18
combinational      61.65
clock              31.99
macro              14.66
=================  ========

By unit the regression draws 82.5 mW, the clock tree 32.0, the window
40.1, the tensor 17.8, the line buffer 16.3, the solver 15.8 and the repair
buffers 13.9. A flop draws about 10 uW, 9 of it on its clock pin, and the
tree adds 2 to 3 uW a flop. Nearly every bank loads on every pair clock, so
power follows the count of flops that are clocked, not the data.

The largest bank is the window's sample delay (delayed_pair, 1,800 flops,
21.82 mW), fifteen stages of 120 bits that shift on every clock. The
regression's sample_1 and sample_2 (1,040 flops, 9.85 mW) are two more
stages of the same delay, kept in each used sample's lane position. The
configuration registers (392 flops, 2.81 mW) clock on every edge and load
only from packets and at a start of frame.

Planned reductions
------------------

.. table:: Reductions and their estimates from run r42

   ==============================================  ===========
   reduction                                       estimate mW
   ==============================================  ===========
   window sample delay as an addressed buffer      -17.4
   its clock leaves                                -4.2
   regression sample_1 and sample_2 moved into     -10.3
   the window's buffer as two more entries
   their clock leaves                              -2.3
   configuration registers gated by their load     -2.8
   their clock leaves                              -1.0
   sizing recovery after closure                   -1 to -2
   total                                           -39 to -40
   ==============================================  ===========

The write data bus, the line counter and the read selects were looked at
and left, since they draw under 1.5 mW together. A gate on the line
buffer's read registers (about 3 mW) would only save power and is kept in
reserve.

Gating structure and the sample delay
-------------------------------------

The window's sample delay is an addressed buffer of sixteen entries of
120 bits (five rows of a linear pair). A one-hot select of sixteen flops
rotates every clock. The entry it points at takes the row registers
through its own clock gate, and the same entry, written sixteen clocks
before, is read through an AND-OR multiplexer into an output register, so
the samples leave the output register seventeen clocks after the row
registers, two more than release 2.1's fifteen stages. Those two clocks
are the regression's former sample_1 and sample_2, so the lanes now take
the window's samples and flags straight into sample_3 and the weight
registers. The window's edge decodes move two pass clocks later with them
(22 and 1045). The latency at the ports is unchanged.

The configuration's programmed registers are clocked only when a packet
is in the input register, and its working copy only at a start of frame,
each through its own gate in the always-on strip. The gates are the only
load conditions, so a gate that is stuck open changes what the bank
holds.

Every new gate is an ``hdr_clock_gate`` whose test enable is its domain's
scan enable (``scan_en`` in the strip, the core's gated scan enable in the
switched domain), and none takes test_mode. Each gate's enable is a
register output: the select flop for a delay entry, the input register's
packet and start-of-frame flags for the configuration.

Power budget
------------

Release 2.2 measures 195.95 mW in the window (run r48), 8.5 mW inside the
budget of 204.5 mW.

.. table:: Power in the window, release 2.1 and release 2.2

   =========================  ===========  ===========
   part (mW)                  release 2.1  release 2.2
   =========================  ===========  ===========
   sequential                 117.18       92.07
   combinational              61.65        63.41
   clock                      31.99        25.82
   macro                      14.66        14.66
   total                      225.48       195.95
   regression                 82.48        72.57
   window                     40.13        28.71
   clock tree buffers         31.96        25.73
   tensor                     17.78        17.83
   line buffer                16.32        16.02
   solver                     15.77        15.90
   repair and port buffers    13.90        14.75
   configuration              2.97         0.21
   =========================  ===========  ===========

The sample buffer's entries draw 8.10 mW, where 1.7 mW was estimated.
An entry flop that is not clocked still draws about 4 uW, since its D
input follows the row registers on every clock. The regression and the
configuration came out at their estimates. The flow's own power after the
clock tree read 194.92 mW for this layout (run r47), and is the figure
that judges a later change before routing (``make flow-power``, run r46).

Spare cells: release 2.3
========================

Release 2.2 has no spare cells, so a logic change after tape-out would
need new base layers. Release 2.3 is release 2.2 with spare cells in both
domains, so that a later fix can be made in Metal1 to Metal5 and Via1 to
Via4 alone. RTL, testbench, model, function, ports, pins, latency (3408
clocks), outline, supply taps, UPF, modes, the ten scan chains, the power
grid, the power budget and every timing limit stay as release 2.2 has
them. The spares are not in the synthesized netlist. The flow adds them
after the floorplan and fixes them before global placement, so the placer
works around them.

Spare module
------------

A module holds 14 logic cells and six ties, 20 cells in 84.96 um of row
(321 um2). Its 33 inputs sit on five tie-low cells with 8, 8, 8, 8 and 1
loads, because the library's fanout limit allows a tie eight loads. A
module in the always-on strip also holds two sg13g2_and2_1, which makes
22 cells in 89.76 um and 37 inputs, the fifth tie taking 5.

.. table:: Cells of a spare module

   ==================== ===== ================= ==============================================
   cell                 count role              used for
   ==================== ===== ================= ==============================================
   sg13g2_sdfrbp_1      2     flop0, flop1      a new register, the design's own scan flop,
                                                so that it can join a chain
   sg13g2_nand2_2       2     nand0, nand1      general logic
   sg13g2_nor2_2        2     nor0, nor1        general logic
   sg13g2_inv_2         2     inv0, inv1        inversion, and a register whose reset value
                                                is 1, held inverted
   sg13g2_a21oi_1       1     aoi               and-or terms
   sg13g2_o21ai_1       1     oai               or-and terms
   sg13g2_mux2_1        1     mux               a select, or a register's load
   sg13g2_xor2_1        1     xor               a compare bit or parity
   sg13g2_buf_4         1     buf               drive, repeaters, and the split of a full
                                                clock leaf
   sg13g2_dlygate4sd3_1 1     dly               hold repair
   sg13g2_tielo         5     tielo0 to tielo4  the module's inputs
   sg13g2_tiehi         1     tiehi             a constant 1, and the reset pin of a flop
                                                that needs no reset
   sg13g2_and2_1        2     and0, and1        strip modules only: a new clamp or input
                                                gate
   ==================== ===== ================= ==============================================

Every input is tied low and every output is left open. A spare flop with
D, SCD, SCE, CLK and RESET_B low is held in reset, so it reads 0 while its
rail is up and never toggles. It is on no scan chain and no clock tree
until an ECO uses it. Each tie stands among its own loads, so the tie nets
stay inside the module.

The and2 cells are the cell of the design's clamps and input gates
(section Isolation and input gating). A crossing that a later fix adds,
in either direction, must pass such a gate in the strip, and the strip
modules supply it.

Where the modules stand
-----------------------

.. table:: Spare modules by region

   ====== ======================== ========= ====== ===== ==========================================
   region domain (group, rail)     modules   cells  flops placement
   ====== ======================== ========= ====== ===== ==========================================
   grid   switched (hdr, VDD_HDR)  91        1,820  182   15 x 9 grid over the switched region
   chan   switched (hdr, VDD_HDR)  20        400    40    two in each of the ten SRAM pin channels
   strip  always-on (aon, VDD_AON) 9         198    18    one every 299.57 um along the strip
   bank   always-on (aon, VDD_AON) 1 bank    85     32    beside u_config
   total                           120 and   2,503  272
                                   the bank
   ====== ======================== ========= ====== ===== ==========================================

Names are ``spare_<region>_<position>_<role>``. The position is
``r<RR>c<CC>`` for a grid module (two-digit grid row and column, as in
``spare_grid_r03c11_nand0``), ``<tier><pair>t<third>`` for a channel
module, with tier ``lb`` (pairs 0 to 5) or ``tn`` (pairs 0 to 3) and
third 1 or 2 (``spare_chan_lb3t2_flop1``), ``s01`` to ``s09`` in the strip
and ``cfg`` for the bank. A module's tie nets are
``spare_<region>_<position>_lo<k>``, driven by its ``tielo<k>``.

The switched region spans x 6.72 to 2702.88 um and y 83.16 to 1685.88 um.
We divide it into 15 columns and 9 rows, a pitch of 2696.16 / 15 = 179.74
um by 1602.72 / 9 = 178.08 um, and centre a module on the middle of each
cell of this grid. No point of the region is then further than half a
cell's diagonal, 126.5 um, from a grid point.

Of the 135 points, 51 fall on an SRAM tier (the box round a tier's
SRAMs), whose cells stand in the pin channels and have modules of their
own. 44 of them are dropped. The other 7 are the lowest row's points on
the tensor tier, which move down into the band of three rows between the
tensor tier and the always-on strip (y 83.16 to 95.06 um). That band holds
the input stage, and with those points dropped as well, a trial placement
of 84 grid modules left input-stage cells there up to 260 um from any
module. A point on a halo or a blockage moves to the nearest free rows.
Three points of column 10 (x 1894 um) fall in the halo east of the
line-buffer tier and move about 37 um east. That leaves 91 grid modules.

A module does not fit in a pin channel, where the free width inside the
2.5 um halos is 65 um (line buffer) or 60 um (tensor). Each of the ten
channels, six in the line-buffer tier and four in the tensor tier, holds
two modules, at one third and two thirds of its height. Each module is
split into halves of 41.76 and 43.20 um on two adjacent rows, centred
across the channel. The ends of a channel then lie a third of its
596.48 um height, 198.8 um, from the nearer module's centre.

.. table:: Rows of the channel modules (lower edges)

   ============ ====================== ======================
   tier         one third (t1)         two thirds (t2)
   ============ ====================== ======================
   line buffer  y 1285.20, 1288.98 um  y 1481.76, 1485.54 um
   tensor       y 291.06, 294.84 um    y 491.40, 495.18 um
   ============ ====================== ======================

The strip holds nine modules, one every 2696.16 / 9 = 299.57 um, each
centred on its ninth of the core's width, in the second row from the
strip's top (y 75.60 um). The clamps and input gates stand in the strip's
top rows, so a new crossing is built next to the existing ones.

The bank holds always-on flops for one new 12-bit configuration field
with its programmed register and working copy, or for two 8-bit fields.
The strip's 18 spare flops are too few for that, and the switched spare
flops lose their state at power-down, while the block must wake without
reprogramming (design review, finding SP-4). The bank has four rows, each
of eight sg13g2_sdfrbp_1, four sg13g2_mux2_1, two sg13g2_and2_1 and seven
sg13g2_tielo (183.36 um), with the tiehi at the end of the last row, 85
cells in all. It is placed from x 1245.12 um, over y 37.80 to 52.92 um,
centred on u_config's cells in release 2.2's placed layout (1338, 45.5
um). In the placed layout of run r49 its centre (1339.6, 45.4) is 96.3 um
from the centroid of u_config's cells (1243.2, 45.4).

The spares come to 41,481 um2, 3.0% of release 2.2's 1,386,760 um2 of
synthesized cells. On the same outline the utilization at start goes from
62.0% to 62.9%.

Every functional standard cell must have a module of its own domain
within 200 um. The pin channels are held to 210 um, because a cell at a
channel's end that stands off the channel's centre line is just past
200 um from the nearer module. In run r49, 24 cells in the top row of the
line-buffer channels are 200.1 to 201.8 um from it.

.. table:: Worst distance from a functional standard cell to the nearest module of its domain (placed layout, run r49)

   ================================= ========== ==========
   cells                             worst (um) bound (um)
   ================================= ========== ==========
   switched, outside the SRAM tiers  127.5      200
   switched, in the SRAM pin         201.8      210
   channels
   always-on strip                   163.1      200
   ================================= ========== ==========

Flow
----

The spare stage (``make spares``, ``flow/teignmouth_hdr/spares.tcl``)
runs after the floorplan and before placement. It writes ``spares.odb``,
which the place stage reads, and a record of every spare cell
(``spares.tsv``: name, master, place, orientation, group and rail).

- The script computes the grid points, the channel thirds, the strip
  positions and the bank's place. For each module it queries the rows,
  the placement blockages, the SRAM halos and tiers and the spares
  already made, and takes the free rows nearest to the target point. It
  stops when none lie within reach (150 um of a grid point, 60 um for the
  bank, 40 um elsewhere).
- Each cell gets its name, its domain's group and its rail when it is
  created: VDD_HDR and VSS in the grid and the channels, VDD_AON and VSS
  in the strip and the bank. The flow's later domain steps put a cell
  outside both groups into the domain of the nets that it serves, and a
  spare serves none (design review, finding SP-5).
- Logic spares and ties are dont_touch, so repair, resizing and buffer
  removal leave them alone. Spare flops are not, because a dont_touch flop
  stops the clock tree builder, and their tied clock keeps them out of the
  tree.
- Every spare is fixed (FIRM).
- From the spare stage on, every stage's save (spares, place, clock,
  global route, route, each ECO round and final) checks every spare
  against the record: master, place and orientation, fixed, group, rail,
  every input on its module's tie nets, every output open, and no spare
  beyond the record. It stops the stage on any difference and writes the
  counts by region and type to ``reports/<stage>_spares.rpt``.
- ``make early-logic`` runs sign-off's equivalence, rtl, gate-level and
  structure checks on the first placed layout with spares, before any
  closure work.

Checks
------

The floorplan and scan target check (``make check-floorplan``, in CI)
holds the placed layout's spares to this section:

- every spare named as above, and none beyond the plan;
- per region, the module count, every role in every module, the cell
  types, and each role's master;
- every input on its own module's tie-low net, driven by that module's
  tielo, and every tie net inside its module with at most eight loads;
- every output open, the tielo's aside;
- CLK, SCD and SCE of every spare flop tied, so that it is on no chain and
  no clock net;
- every spare in its domain's group, on its rail and fixed inside its
  domain's region;
- grid modules clear of the SRAM tiers, channel modules inside their own
  channel and strip modules inside the strip;
- the bank's centre within 150 um of the centroid of u_config's cells,
  which keeps it in the middle third of u_config's span;
- the worst distance per region against the bounds above.

``make test-floorplan-check`` also runs it on the placed layout with eight
spare faults put in (``tests/cases/spare_faults.tcl``): a strip spare
moved out of the strip, a channel spare in the always-on group, a bank
flop not fixed, a switched spare on VDD_AON, a spare flop on a functional
clock, a spare output driving a spare input, a wrong master and a whole
channel module removed. It passes only if the check fails on each of
them.

``make test-spare-check`` (in CI) puts nine faults into the placed layout
(``tests/cases/spare_stage_faults.tcl``): a spare moved, one resized, one
removed, one out of its group, one on the wrong rail, an input off its
tie, an output driving a net, a flop not fixed and a spare that the spare
stage did not make. It passes only if the per-stage check stops and names
each of them.

The netlist and power-intent checks must also allow for the spares:

- The scan check (``check-scan`` in ``make test-netlist-checks``) accepts
  the spare flops, by their prefix, as the only flops off the chains, and
  still fails on any functional flop off a chain.
- The power-down simulation (``check-power-down`` in ``make
  test-netlist-checks``) makes the switched tie outputs unknown while
  VDD_HDR is off and counts the switched spare flops among the switched
  flops. They must read unknown with the rail off and 0 again after wake.
- The domain boundary and power-intent checks (``make
  test-boundary-check``, ``make test-upf-check``) recognize a clamp or
  input gate by its structure, an AND gate in the strip with the clamps'
  or input gates' enable on its other input, so that one built later from
  spares passes and a wrong one fails. Each has bad cases built from
  spare cells.

Metal-only ECO 2: release 2.4
=============================

Release 2.4 changes one rule of the function, and is made on release
2.3's routed database from its spare cells in Metal1 to Metal5 and Via1 to
Via4 alone. Every cell and its place, the base layers and their fill, the
TopMetal1 grid and taps, ports, pins, outline, UPF, modes, latency (3408
clocks), the power goal and every timing limit stay as release 2.3 has
them, and ``make`` still rebuilds release 2.3 byte for byte.

The rule
--------

A full-scale raw sample (4095) linearizes to 4095 whatever its segment,
and so is saturated at window entry (section Linearization). With a
companding curve the top segment can map full scale below SAT_LEVEL, and
a clipped sample would then be taken as valid next to clipped highlights.
RAW_CLIP_OFF (address 0x13, one bit, reset 0) brings release 2.3's rule
back. It is programmed and taken into the working copy like every other
register, and it is always-on. The default configuration gives
``lin = a``, so the rule matters only under a programmed curve.

Where it goes
-------------

The input stage has four registers: raw_pair, then offset, slope and
base, then linear_pair, then packed_word. We timed both candidate places
on release 2.3's final layout with its sign-off parasitics (run r54):

.. table:: Insertion study (slow corner, hdr_on)

   ======================================= ============ ============
   path                                    pixel 0      pixel 1
   ======================================= ============ ============
   offset bit 11, D slack (register 2)     +1.138 ns    +1.137 ns
   slope bit 7, D slack (register 2)       +0.761 ns    +0.861 ns
   tightest path through a raw_pair bit    +0.691 ns    +0.827 ns
   linear_pair, worst D slack (register 3) +0.432 ns    +0.566 ns
   saturating select, arrival              6.834 ns     6.888 ns
   ======================================= ============ ============

Register 2 has the margin, so a full-scale sample forces offset bit 11
and slope bit 7 at the knee-compare register. The product is then at
least 2048 x 128, and the existing saturation gives 4095 whatever the
base. No switched flop is added. The OR's late input is the segment
select, and the clip comes from raw_pair, a register earlier.

Gates
-----

``eco/eco2/gates.tsv`` is the gate table, written by cell type before the
patch. Each pixel's clip is the AND of its twelve raw bits and the
enable, built from two-input cells: nand2 on pairs of bits, nor2 of the
pairs, an a21oi with B1 low as a nand2, an o21ai with B1 high as a nor2,
a mux2 with one data input low as an AND, and an xor2 with one input
high as an inverter. Each OR into the flop's D is a nor2 and an inverter.

.. table:: Spares used

   ============ ========================== ===== ==============================================
   region       module                     cells use
   ============ ========================== ===== ==============================================
   grid         r00c07, r00c08             20    raw bits 0 to 7 and 12 to 19
   grid         r00c06                     7     raw bits 8 to 11 and 20 to 23
   chan         tn3t1                      6     pixel 0: clip and the two ORs
   grid         r00c05                     6     pixel 1: clip and the two ORs
   strip        s04                        1     and2, the input gate of the enable
   strip        s05                        1     inverter, the new flops' reset
   bank         cfg                        10    address decode (2 and2, 5 mux2), the load
                                                 mux, programmed register and working copy
   grid         r00c07, r00c08 tiehi       2     constant 1 for the o21ai and xor2
   ============ ========================== ===== ==============================================

The decode of 0x13 takes the packet address from the decoder's data
register; the programmed clock already carries the write strobe. The
programmed register is a bank flop on a leaf of the programmed registers'
gated clock with a free slot, with a bank mux2 as its load; the working
copy is a bank flop on a leaf of the working copy's gated clock with a
free slot. Both take the configuration reset from a strip inverter hung
from the reset tree's level above its full leaves, and both join the
always-on pix_clk scan chain that passes the bank, between
``knee_programmed[25]`` and ``knee_programmed[13]`` (chain 8, 517 to 519
bits). The working copy's inverted output is the enable, and enters the
switched domain through the strip's and2 with the input gates' enable on
its other input. An isolated enable reads 0, which turns the rule off
while the domain is off.

Every tapped net keeps to the library's fanout of 8 (the most loaded,
``raw_pair[14]``, goes from 7 to 8 loads), so no buffer is needed.

How it is made
--------------

- ``eco/eco2/*.patch`` change a copy of release 2.3's RTL, model and
  bench (``make eco2-src``). The RTL patch is written at register 2, so
  equivalence stays register by register. The patched copy is
  synthesized with release 2.3's synthesis script, its operators and
  registers built as release 2.3's synthesis built them, so that
  sign-off's equiv pairs that netlist with the layout's (``make
  eco2-synth``).
- ``make eco2-patch`` reads release 2.3's final database, takes off the
  Metal1 to Metal5 fill, connects the gate table's pins and destroys the
  wires of each changed net (124 nets). Nothing is placed, added, resized
  or removed.
- ``make eco2-route`` routes the changed nets in a scratch session from
  the patched DEF in which every other net is held as special wiring.
  A spare's output was open in release 2.3, so other nets may run over
  it. A net with wiring on Metal1, Via1 or Metal2 over a used spare's
  output is routed again with the changed nets (13 nets), and clock nets
  stay held. The changed nets' wiring is spliced back into the patched
  DEF.
- ``make eco2-final`` puts the fill back with the final stage's own rules
  and writes the database, DEF, netlist and GDS.
- Hold needed no repair, and no ECO net broke the antenna rule.

The ECO's own sign-off configuration, ``signoff/teignmouth_hdr_165_eco2.toml``,
includes the same limits. Its frozen table starts from release 2.3's
final layout and keeps ports, pins, pin order, outline, placement, base
layers, the clock tree (the two new sinks excepted) and the TopMetal1 and
TopVia1 layers. Its goals allow no cell added, removed, moved or resized,
and at most 150 nets rerouted, 10% above the dry run's 135.
