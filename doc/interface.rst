=========================
teignmouth_hdr interface
=========================

The block takes a pixel stream with in-band configuration packets on its
west edge and gives the reconstructed stream on its east edge. All pixel,
packet and memory-test ports are on pix_clk. The power handshake is
asynchronous at the pins and runs against pm_clk inside the block.

Clock counts in these notes are between rising edges of pix_clk. A pair
taken at edge t with a latency of L clocks is on po_* for edge t + L, at
which the downstream stage takes it.

Ports
=====

.. table:: Ports

   ============= ===== ====== ========== ==================================================
   port          dir   width  clock      meaning
   ============= ===== ====== ========== ==================================================
   pix_clk       in    1                 pixel clock, 165 MHz
   pix_rst_n     in    1      async      pix_clk reset, active low
   pm_clk        in    1                 power manager clock, 25 MHz
   pm_rst_n      in    1      async      pm_clk reset, active low
   pi_valid      in    1      pix_clk    a pixel pair or a packet is on pi_data
   pi_sof        in    1      pix_clk    with a pair: pair 0 of row 0
   pi_eol        in    1      pix_clk    with a pair: pair 1023 of a row
   pi_pkt        in    1      pix_clk    with pi_valid: pi_data is a packet
   pi_data       in    24     pix_clk    pair: pixel 0 (even column) in [11:0], pixel 1 in
                                         [23:12]; packet: address in [23:16], data in [15:0]
   po_valid      out   1      pix_clk    a pixel pair is on po_data
   po_sof        out   1      pix_clk    with a pair: pair 0 of output row 0
   po_eol        out   1      pix_clk    with a pair: pair 1023 of an output row
   po_data       out   40     pix_clk    pixel 0 in [19:0], pixel 1 in [39:20]
   pm_hdr_req    in    1      async      the power manager asks for HDR operation (level)
   pm_hdr_ack    out   1      pm_clk     the switched domain is up and in use (level)
   scan_en       in    1                 scan shift enable
   test_mode     in    1                 scan test mode, static during test
   scan_in       in    10                chains 0 to 7 switched pix_clk, 8 always-on
                                         pix_clk, 9 pm_clk
   scan_out      out   10                chain outputs, same order
   bist_start    in    1      async      a rising edge requests a memory test
   bist_done     out   1      pix_clk    the memory test has finished (held)
   bist_fail     out   1      pix_clk    the memory test found a fault (held, valid with
                                         bist_done)
   ============= ===== ====== ========== ==================================================

Pixel stream
============

Input
-----

A frame is R rows of 1024 pairs, where R is the FRAME_ROWS value that the
frame takes at its pi_sof. The source must keep to the requirements below.

.. table:: Input requirements

   ==================== =========================================================
   item                 requirement
   ==================== =========================================================
   row                  1024 valid pairs on consecutive clocks, pi_sof with pair 0
                        of row 0, pi_eol with pair 1023 of every row
   line period P        first pair to first pair, the same on every line of a
                        frame, at least 1064 clocks and at most 65,534 clocks
   vertical blanking    at least three idle line periods after the last row, so
                        the next pi_sof comes at least 4P clocks after the first
                        pair of row R-1; rows after row R-1, at the frame's line
                        period P, may fill them, and an HDR frame ignores such
                        rows
   packets              on any clock that carries no pair
   ==================== =========================================================

The full sensor gives P = 1124 and 176 idle lines a frame. pi_sof, pi_eol and
pi_data are read only on clocks with pi_valid high.

Output
------

An HDR frame leaves at a latency of 3P + 36 clocks, with P the frame's own
line period (3408 clocks at P = 1124). Output rows 0 to R-4 follow input rows
0 to R-4 at that latency, so each output row is 1024 pairs on consecutive
clocks. The last three rows have no input rows behind them. Output row
R-3+j (j = 0, 1, 2) starts (j+1)P + 36 clocks after the first pair of input
row R-1, with P measured between the first pairs of input rows R-2 and R-1.
po_sof comes with pair 0 of output row 0 and po_eol with pair 1023 of every
output row. The values follow the arithmetic of the specification
(teignmouth_hdr specification and floorplan, section Arithmetic). A pixel
whose every tap is flagged takes its quad's value in release 1.1 (functional
ECO 1) and its scaled centre sample in release 1.0 (same document, section
Regression and divide).

A bypass frame leaves at a latency of 3 clocks. Every input pair of the frame
is given out as ``{8'b0, a1, 8'b0, a0}`` with its own pi_sof and pi_eol, so
the bypass keeps the input's timing.

po_valid, po_sof and po_eol are low and po_data is zero on every clock
without an output pair. Packets never reach the output.

Packets and configuration
=========================

A packet is one clock with pi_valid and pi_pkt high. pi_sof and pi_eol are
ignored on a packet, so a clock carries either a pair or a packet and a
packet can never share a clock with a start of frame. The register at the
address takes the low bits of the data at once, and a packet to an address
not in the table is ignored.

The working copy that the pixels use takes the whole set of registers on the
clock that takes a pi_sof. Every pair of a frame therefore sees the set as it
stood on that clock. Both copies are always-on and keep their values through
a power-down.

.. table:: Configuration registers

   ======= ============= ====== ======= =========================================================
   address name          bits   reset   meaning
   ======= ============= ====== ======= =========================================================
   0x00    RATIO0        8      1       exposure ratio of position 0 (even row, even column)
   0x01    RATIO1        8      1       position 1 (even row, odd column)
   0x02    RATIO2        8      1       position 2 (odd row, even column)
   0x03    RATIO3        8      1       position 3 (odd row, odd column)
   0x04    SAT_LEVEL     12     4095    a linear sample at or above it is saturated
   0x05    NOISE_LEVEL   12     0       a linear sample below it is in the noise floor
   0x06    KNEE1         12     4095    raw start of linearization segment 1
   0x07    KNEE2         12     4095    segment 2
   0x08    KNEE3         12     4095    segment 3
   0x09    BASE1         12     4095    linear value at KNEE1
   0x0A    BASE2         12     4095    linear value at KNEE2
   0x0B    BASE3         12     4095    linear value at KNEE3
   0x0C    SLOPE0        8      16      slope of segment 0, four fraction bits
   0x0D    SLOPE1        8      16      segment 1
   0x0E    SLOPE2        8      16      segment 2
   0x0F    SLOPE3        8      16      segment 3
   0x10    KERNEL_SCALE  8      16      gamma, four fraction bits
   0x11    REGULARIZER   16     64      lambda added to the tensor diagonal
   0x12    FRAME_ROWS    12     2048    rows per frame, taken with bit 0 cleared, then clamped to 8..2048
   0x13    RAW_CLIP_OFF  1      0       1: a full-scale raw sample follows its segment (release 2.4)
   ======= ============= ====== ======= =========================================================

RAW_CLIP_OFF and its rule are from release 2.4. With RAW_CLIP_OFF at 0, a raw
sample of 4095 linearizes to 4095 whatever its segment, and so is saturated
at window entry (section Linearization of the plan). With RAW_CLIP_OFF at 1,
and in releases 2.3 and earlier, which ignore a packet to 0x13, it follows
its segment like any other sample. Like every register, RAW_CLIP_OFF takes
bit 0 of the data, reaches the working copy at the next pi_sof, and keeps its
value through a power-down. Packets to 0x14 and above are ignored.

Frame mode
==========

Every frame is either an HDR frame or a bypass frame, decided on the clock
that takes its pi_sof. It is an HDR frame when all of these hold on that
clock:

- the power control is in its ON state, and the switched reset has
  released;
- the synchronized pm_hdr_req is high and no power-down has been started
  since;
- no memory test is running or pending.

The output follows the mode of the frame and switches at the input start of
frame. An HDR frame's last output pair leaves before the next pi_sof can be
taken, and a bypass frame's last pair leaves 3 clocks after its last input
pair, so frames of the two modes never overlap at the output and no frame is
split between them.

Power handshake
===============

pm_hdr_req and pm_hdr_ack form a four-phase handshake of levels. pm_hdr_req
must stay low until pm_hdr_ack has fallen, and it holds each level for at
least two pm_clk cycles. The power manager closes the load
switch of VDD_HDR before it raises pm_hdr_req and opens it only after
pm_hdr_ack has fallen.

Wake. With pm_hdr_ack low, pm_hdr_req high makes the power control let the
always-on signals into the switched domain, open the domain clock gate with
the switched reset held, release the reset, lift isolation and raise
pm_hdr_ack. HDR frames resume at the next pi_sof. The configuration is
kept, so no packets need to be sent again.

Power-down. The synchronized pm_hdr_req going low makes the next pi_sof a
bypass frame. An HDR frame already in flight completes, its last three rows
included. Once its last output pair has left and no memory test is running,
the power control isolates the switched outputs, holds the switched reset,
closes the domain clock gate, pulls every always-on signal into the switched
domain low and drops pm_hdr_ack.

Memory test
===========

A rising edge on bist_start requests a March C- test of all twenty SRAMs.
bist_start holds each level for at least two pix_clk cycles. The request
waits until no HDR frame is in flight, and the test then runs on pix_clk for
5120 accesses plus set-up. When it ends bist_done rises, with bist_fail high
if any word read back wrong. Both are held across a power-down and are
cleared by the next request.

bist_done is high 5,133 rising edges of pix_clk after the first edge that
sees bist_start high, or 5,130 after the edge that takes the last output pair
of the HDR frame that the request waits for.

A rise of bist_start before the third rising edge of pix_clk after pix_rst_n
rises (the first in test mode) is not a request, like one held through the
reset. A rise less than three pix_clk cycles before bist_done rises can be
ignored or start a new test.

Resets
======

pix_rst_n and pm_rst_n assert asynchronously and release synchronously
through two flops of their own clock. A reset of one domain leaves the
other running. At power-on both must be asserted together.

.. table:: Reset of one domain

   ============ ==================================================== ==================================================
   reset        while asserted                                       after release
   ============ ==================================================== ==================================================
   pix_rst_n    The always-on pix_clk logic and the switched domain  pi_* is taken from the third rising edge of
                are reset, and every configuration register returns  pix_clk after pix_rst_n rises and ignored before.
                to its reset value. The output is idle, and          The output stays idle until the next pi_sof. A
                bist_done and bist_fail are low. The power control   power-down that waits for a frame or a memory test
                keeps its state and pm_hdr_ack.                      completes: pix_clk reports drained on the sixth
                                                                     rising edge of pix_clk after pix_rst_n rises.
   pm_rst_n     The power control goes to OFF at once and pm_hdr_ack From the third rising edge of pm_clk after
                falls. Isolation, the switched reset, the stopped    pm_rst_n rises, the power control follows
                clock and the closed input gates follow on the       pm_hdr_req again and wakes if it is high. With
                second rising edge of pix_clk after the fall (the    pm_hdr_req already high, pm_hdr_ack rises on the
                third if a synchronizer resolves late). An HDR frame 21st rising edge of pm_clk after pm_rst_n rises
                in flight ends (po_valid stays low for its remaining (the 19th in test mode).
                pairs), and the next frame is a bypass frame.
                pm_hdr_req is ignored.
   ============ ==================================================== ==================================================

A pi_sof on any of the first four clocks that take pi_* after pix_rst_n
rises starts a bypass frame, because the power state and pm_hdr_req reach
pix_clk through synchronizers that pix_rst_n clears, and the switched reset
then releases through its own. In test mode this holds for the first two.

An HDR frame that pm_rst_n ends leaves no pair after the third rising edge
of pix_clk that follows the fall, or the fourth if a synchronizer resolves
late. A frame whose pi_sof is taken on the first or second rising edge of
pix_clk after the fall of pm_rst_n is a bypass frame like any later one.
On the first edge, if the power state's synchronizer resolves a cycle
late, the frame is instead taken as an HDR frame that pm_rst_n ends, and
none of its pairs leaves. The load switch of VDD_HDR must stay closed for
at least four pix_clk cycles after pm_rst_n falls, until the clamps and
input gates have closed.

Requests that meet
==================

pm_hdr_req and bist_start are asynchronous and reach the pix_clk logic
through a synchronizer. A pi_sof on one of the first four rising edges of
pix_clk after a change of pm_hdr_req or bist_start, or after pm_hdr_ack
rises, can fall on either side of it. Both outcomes below are then correct,
and the testbench must accept either.

.. table:: Outcomes where requests meet

   ======================================== ==========================================================
   case                                     outcome
   ======================================== ==========================================================
   packet on the clock before a pi_sof      part of the set that the frame uses
   packet during a frame or in blanking     used from the next pi_sof, never by a frame in flight
   two packets to one address               the later one holds
   pm_hdr_req falls in mid-frame            the HDR frame completes with all rows at 3P + 36, the next
                                            frame is a bypass frame, and pm_hdr_ack falls after the
                                            HDR frame's last output pair
   pm_hdr_req falls just before a pi_sof    order free: that frame is either a bypass frame or a whole
                                            HDR frame followed by the power-down; no frame is lost
   pm_hdr_req rises again before pm_hdr_ack the power-down completes (pm_hdr_ack falls) and a wake
   falls                                    follows (pm_hdr_ack rises); if it falls again less than
                                            two pm_clk cycles before pm_hdr_ack falls, the wake can
                                            still follow, and a power-down after it; this breaks the
                                            handshake rule
   wake ends just before a pi_sof           order free: that frame is a bypass or an HDR frame
   bist_start during an HDR frame           the frame completes unchanged, then the test runs
   pi_sof while a test is pending or        bypass frame
   running
   bist_start just before a pi_sof          order free: either a bypass frame with the test pending,
                                            or an HDR frame that completes before the test
   pm_hdr_req falls while a test is pending the power-down waits until the test has finished
   or running
   bist_start while a power-down is under   order free: the test runs and the power-down waits for it,
   way                                      or no test runs and bist_done and bist_fail rise together
                                            before pm_hdr_ack falls
   bist_start with the switched domain off  no test runs; bist_done and bist_fail rise together within
                                            three pix_clk cycles of the request (four if a
                                            synchronizer resolves late), and bist_done stays high if it
                                            was
   bist_start after a finished test         bist_done and bist_fail are cleared and a new test runs
   pix_rst_n during an HDR frame            the frame ends at the output at once; see Resets
   pm_rst_n during an HDR frame             the frame ends at the output within four clocks, later
                                            frames are bypass frames until a wake; see Resets
   pm_rst_n during a bypass frame           the frame is not affected
   ======================================== ==========================================================

Test mode
=========

test_mode is held high for a whole test session, and VDD_HDR must be up for
all of it because test mode removes the isolation. scan_en high shifts the
scan chains. po_*, pm_hdr_ack, bist_done and bist_fail have no defined
value during a shift, and both resets must be asserted after the last shift
before the block is used again.

With scan_en low the block works as in function, apart from the items in the
table below.

.. table:: Test mode with scan_en low

   ====================== ======================================== ========================================
   item                   function                                 test mode
   ====================== ======================================== ========================================
   pix_rst_n release      pi_* taken from the third rising edge    pi_* taken from the first rising edge
                          of pix_clk; a waiting power-down         of pix_clk; a waiting power-down
                          reported drained on the sixth            reported drained on the fourth
   pm_rst_n release       pm_hdr_req followed from the third       pm_hdr_req followed from the first
                          rising edge of pm_clk                    rising edge of pm_clk
   switched clock         stopped by the power control while the   runs at all times
                          domain is down
   switched reset         held by the power control and by         follows pix_rst_n alone
                          pix_rst_n
   isolation              on while the domain is down              off
   pm_rst_n asserted      resets the switched domain               leaves the switched domain running
   HDR frame ended by     see Resets                               pairs of the frame can leave up to the
   pm_rst_n                                                        fourth rising edge of pix_clk after the
                                                                   fall
   ====================== ======================================== ========================================

Frame mode, the bypass, packets, the power handshake with its timing and the
memory test are seen at the ports as in function. HDR frames still need a
wake, so pm_hdr_req must be raised and acknowledged before them.

Because pm_rst_n leaves the switched domain running, the work that it cuts
off goes on unseen:

- An HDR frame that pm_rst_n ends at the output stops entering the
  switched domain, which is left with the part of the frame that it has.
  The next HDR frame starts afresh at its pi_sof and is not affected.
- A memory test that pm_rst_n ends (bist_done and bist_fail rise together
  within three pix_clk cycles of the fall, four if a synchronizer resolves
  late, as in function) runs on for its 5120 accesses. No HDR frame may start and no test may be requested until
  then, because the test holds the SRAMs and an HDR frame under it is not
  reconstructed.
