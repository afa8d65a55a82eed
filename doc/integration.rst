================================
teignmouth_hdr integration notes
================================

teignmouth_hdr is one flat block in IHP SG13G2 that takes the sensor's pixel
stream, two 12-bit pixels a clock on pix_clk, and gives two 20-bit HDR
pixels a clock to the tone-mapping stage. Its datapath and all twenty SRAMs
sit on a switched supply (VDD_HDR). A strip along the south edge on VDD_AON
holds the configuration, the raw bypass, the power control and the output
registers, so the block passes raw frames while VDD_HDR is off and wakes
without being programmed again.

The outline is a rectangle 2709.60 x 1693.44 um (4,588,545 um2), 1.6 times
as wide as it is tall, fixed at the RTL freeze (see the specification,
section Floorplan and clocking).

These notes describe the 165 MHz grade, release 2.5: release 2.4's
function and registers with the always-on control mended at resets and
power-down, on a layout of its own (section Release 2.5 below).

From release 2.2 on, the supply figures are taken at the power of the
workload frame's steady state, from its first output pair to the end of
its last input line, where every unit works as in a full frame. The
figures of releases 1.0 to 2.1 were taken over the whole workload run,
which also holds configuration, wake, an idle line and the drain lines,
and so understate the steady state: release 2.1 draws 198.37 mW over the
whole run and 225.48 mW in the steady state (runs r40 and r42), 12% less,
and its tap and load-switch currents are low by the same share. Every
measured figure below names its run: runs r11 to r26 measured release
1.0's or release 1.1's layout at 150 MHz (release 1.x), runs r35, r40
and r42 the layouts of releases 2.0 and 2.1, run r48 release 2.2's and
run r51 release 2.3's.

Pins
====

Signal pins are 0.20 x 0.72 um rectangles at the die edge, and the LEF
gives each one's exact place. The y spans count from the south edge and
the x spans from the west edge.

.. table:: Signal pins by edge

   ====== =================================================== ======== =====================
   edge   pins                                                layer    span (um)
   ====== =================================================== ======== =====================
   west   pi_valid, pi_sof, pi_eol, pi_pkt, pi_data[23:0]      Metal3   y 30.7 to 72.7
   east   po_valid, po_sof, po_eol, po_data[39:0]              Metal3   y 40.7 to 81.1
   south  pix_clk, scan_en, scan_in[9:0]                       Metal2   x 1105.4 to 1251.4
   south  bist_start, bist_fail, bist_done, pm_hdr_req,        Metal2   x 1376.2 to 1478.9
          pix_rst_n, pm_rst_n, test_mode, pm_clk, pm_hdr_ack
   south  scan_out[9:0]                                       Metal2   x 1563.4 to 1604.6
   ====== =================================================== ======== =====================

Every pin lies on the always-on strip's edge or below it, so the chip's
wires to the block never cross the switched region. Every output of the
block is driven from the always-on domain. The block clamps its switched
outputs itself, so the chip needs no isolation of its own at the block's
outputs.

Supplies
========

.. table:: Supply nets

   ========= ================================= ================================== =====================================
   net       source                            taps (TopMetal1 pins)              feeds
   ========= ================================= ================================== =====================================
   VDD_AON   the chip's TopMetal2 mesh         four, spread along the strip       the always-on strip
   VDD_HDR   the switched rail, fed by an      four, near the quadrant centres    the switched domain and all SRAMs
             off-chip load switch              of the switched region
   VSS       the chip's TopMetal2 mesh         four, near the quadrant centres    both domains (one net)
   ========= ================================= ================================== =====================================

Each tap is a 16 x 10 um TopMetal1 pin. The nominal supply is 1.2 V on both
rails. The currents below are release 2.3's, from the static drop analysis
of sign-off run r51 at the power of the workload frame's steady state
(194.36 mW, every sample valid, typical corner), and at 1.25 times it, the
scale of the specification's IR limit. The IR summary (doc/ir_drop.rst)
gives the drop maps and how the figures were read.

.. table:: Supply taps and their currents, release 2.3 at 165 MHz in the steady state (run r51)

   ========= ================= ============= ============
   net       centre (um)       current (mA)  x 1.25 (mA)
   ========= ================= ============= ============
   VDD_AON   341.72, 45.36     1.29          1.61
   VDD_AON   991.72, 45.36     0.97          1.21
   VDD_AON   1691.72, 45.36    0.58          0.73
   VDD_AON   2391.72, 45.36    0.69          0.86
   VDD_HDR   691.72, 423.36    24.15         30.19
   VDD_HDR   2041.72, 423.36   53.13         66.41
   VDD_HDR   691.72, 1270.08   30.95         38.69
   VDD_HDR   2041.72, 1270.08  50.22         62.78
   VSS       666.72, 423.36    24.58         30.73
   VSS       2016.72, 423.36   55.14         68.92
   VSS       666.72, 1270.08   32.85         41.06
   VSS       2016.72, 1270.08  49.40         61.75
   ========= ================= ============= ============

In the steady state the rails of release 2.3 carry 3.53 mA (VDD_AON), 158
mA (VDD_HDR) and 162 mA (VSS) in all; release 2.2 carried 3.64, 160 and
163 mA (run r48). Release 2.1 carried 6.89, 158 and 165 mA over
the whole run (run r40), which is about 7.8, 180 and 188 mA in the
steady state at its ratio of 1.137. Release 2.2's configuration registers
no longer clock on every edge, which takes about 3 mA off VDD_AON.

TopMetal2 over the block belongs to the chip, and the chip connects to the
block only at the twelve tap pins. In release 2.2 the busiest tap, on VSS
at (2016.72, 423.36), carried 71.3 mA at 1.25 times the steady state (run
r48). At the kit's TopVia2 limit of 10 mA a cut and with 30% of it left
for the spread of the chip's own mesh, as in release 2.1's notes, a tap
needs 71.3 / 7 = 10.2 cuts, so eleven TopVia2 cuts a tap (64.8% of their
limit); ten would run at 71.3%. Release 2.3's busiest tap is the same one
at 68.9 mA, which eleven cuts carry at 62.7% of their limit; the chip
keeps eleven, so that it serves either release. Release 2.1's busiest
tap, scaled to its steady state (55.89 mA over the whole run, about 79.4
mA at 1.25 times), would have needed twelve. The off-chip load switch
must carry 200 mA on VDD_HDR at 1.25 times the steady state (release 2.3:
198 mA). Release 2.1's notes gave 198 mA at its whole-run power, about
225 mA in its steady state; release 1.x needed 180 mA at its whole-run
power. The inrush current when the switch closes was not analysed.

The specification's static IR-drop limit (2% at 1.25 times the workload)
applies at the cells, and the chip's own drop to the taps adds to the
block's. At 1.25 times its workload, release 1.x's block dropped at most
1.541% on VSS, 1.449% on VDD_HDR and 0.248% on VDD_AON (run r21), which
left the chip 0.459% (5.5 mV), 0.551% (6.6 mV) and 1.752% (21.0 mV). With
the grade's 10% more current, a chip mesh built to those shares drops
about 0.505% on VSS and 0.606% on VDD_HDR. The grade therefore holds the
block's own drop at 1.25 times its power to 1.49% on VSS and 1.39% on
VDD_HDR, and the project's IR summary checks the block against these
shares beside sign-off's limit, now at the steady state's power. Release
2.2 meets both, at 1.268% on VSS and 1.122% on VDD_HDR (run r48), and
release 2.3 at 1.132% and 0.961% (run r51). In the
steady state release 2.1 reads 1.476% on VSS and 1.274% on VDD_HDR (run
r42), within the shares by 0.014% on VSS; at its whole-run power it read
1.344% and 1.163% (run r40).

.. table:: Static drop shares at 1.25 times the grade's power

   ========= ================== =====================
   net       block at most      chip's mesh at most
   ========= ================== =====================
   VSS       1.49%              0.505% (6.1 mV)
   VDD_HDR   1.39%              0.606% (7.3 mV)
   VDD_AON   about 0.36%        about 1.64% (19.7 mV)
   ========= ================== =====================

Release 2.2's VDD_AON drop is 0.358% at 1.25 times the steady state (run
r48), which leaves the chip 1.642%; release 2.3's is 0.331% (run r51).

The grade's grid covers 66.8% of the block's area in TopMetal1 (17 um
straps, 3,065,686 um2 in the routed DEF of run r34; release 1.x's 16 um
straps covered 62.9%), inside the kit's
global TopMetal1 density window of 25% to 70% (SG13G2 Layout Rules,
section 5.22 TopMetal1), so the block needs no TopMetal1 fill.

Metal1 to Metal5 carry floating fill squares (1 to 5 um, on each layer's
filler datatype), which bring their densities within the kit's limits. The
kit's density rules are chip-wide, and the block draws nothing on
TopMetal2, so sign-off's DRC leaves them out at block level. Run r14
applied them to the filled layout: every rule passed but TopMetal2's global
minimum (TM2.c), including the 800 um windows on Metal2 to Metal5 that were
under 25% before the fill.

The chip must add TopMetal2 over the block (its mesh and its own fill) to
reach the kit's 25% to 70%, and must run the density rules, TopMetal2's
included, on the assembled chip. The block's TopMetal1 is all supply
straps and taps, so TopMetal2 fill over the block must keep clear of the
twelve taps where the mesh lands.

.. table:: Metal densities of the block, with fill (run r14)

   ========== ======== =============== ===========
   layer      density  kit's window    fill
   ========== ======== =============== ===========
   Metal1     40.8%    35% to 60%      yes
   Metal2     37.8%    35% to 60%      yes
   Metal3     36.2%    35% to 60%      yes
   Metal4     39.2%    35% to 60%      yes
   Metal5     39.7%    35% to 60%      yes
   TopMetal1  62.9%    25% to 70%      no
   TopMetal2  0%       25% to 70%      the chip's
   ========== ======== =============== ===========

The sign-off extraction leaves the fill out (its slacks were the same to
the picosecond with and without it), so the fill's coupling to the signal
wires is not in the timing figures or in the hand-off SPEF. With the fill
taken as grounded metal, an upper bound, an extraction of our own lost at
most 24 ps of setup at the slow corner and 9 ps of hold at the fast one
on the layout of release 1.0 (run r23), which leaves +0.314 and +0.023 ns
of sign-off's slack. Fill keeps 1 um
from drawn metal on Metal4 and Metal5, 0.6 um on Metal1 and 0.42 um, the
rule's minimum, on Metal2 and Metal3.

Power sequence
--------------

The power manager drives pm_hdr_req and the load switch together, as
follows.

To bring the switched domain up:

1. Close the load switch and wait until VDD_HDR is up.
2. Raise pm_hdr_req.
3. Wait for pm_hdr_ack to rise.

To take it down:

1. Drop pm_hdr_req.
2. Wait for pm_hdr_ack to fall.
3. Open the load switch.

pm_hdr_req must stay low until pm_hdr_ack has fallen. pm_hdr_ack rises on
the 19th or 20th rising edge of pm_clk after pm_hdr_req rises (about
770 ns). The block lowers pm_hdr_ack only after the last HDR frame has left
and any memory test has finished, which can take up to about one frame time
(15.2 ms at 66 frames/s) plus a memory test, and then 19 or 20 pm_clk edges
more. A request that changes during a sequence lets that sequence finish
first, and if pm_hdr_req is high again when pm_hdr_ack rises, the block
stays on. VDD_AON and VSS stay up throughout, and frames pass through the
bypass while VDD_HDR is off.

.. table:: Outputs while the switched domain is off

   ================== ===========================================================
   output             value
   ================== ===========================================================
   po_valid, po_sof,  the bypass frames, 3 clocks after their input, each pixel
   po_eol, po_data    as {8'b0, raw}; low and zero on clocks without a pair
   pm_hdr_ack         low
   bist_done,         held from the last memory test; a request while the
   bist_fail          domain is off sets both within three pix_clk cycles
   scan_out[7:0]      0, from the output clamps
   scan_out[8],       the last register of the always-on chains, which changes
   scan_out[9]        with function
   ================== ===========================================================

Clocks
======

.. table:: Clocks

   ======== ========== ================================ ==========================================
   clock    frequency  source                           used by
   ======== ========== ================================ ==========================================
   pix_clk  165 MHz    the chip's clock tree, the       both domains, all but the power control
                       clock of the sensor receiver
                       and the tone-mapping stage
   pm_clk   25 MHz     the chip's power manager,        the power control only
                       asynchronous to pix_clk
   ======== ========== ================================ ==========================================

pix_clk has a period of 6.06 ns, and releases 1.0 and 1.1 ran it at
6.667 ns. The port budgets are unchanged: 3.0 ns of input delay on pi_*
(the sensor receiver alongside) and 2.7 ns of output delay on po_* (the
tone-mapping stage). They count from the mean clock arrival at the block's
registers, which the chip's clock tree must match at its own registers on
these paths. The handshake, bist_start and the reset releases are bounded
by a max delay of one pix_clk period, 6.06 ns, and the scan_shift mode
keeps its own bound of 6.0 ns.

The arrivals below are release 1.x's. The grade's clock tree is built
anew, and its release run gives the grade's own arrivals.

.. table:: Mean clock arrival at the registers, from the clock pin, release 1.x (run r21)

   ======== ================ ================
   clock    slow (1.08 V)    fast (1.32 V)
   ======== ================ ================
   pix_clk  2.136 ns         0.971 ns
   pm_clk   0.299 ns         0.126 ns
   ======== ================ ================

The registers on port paths lie within 0.176 ns of that mean, and the
whole pix_clk tree within 0.267 ns. The timing models carry these
latencies in their arcs. pm_hdr_req and bist_start are synchronized inside the block and may
change at any time. In scan shift both clocks run at 25 MHz.

Resets
======

pix_rst_n and pm_rst_n are active low, assert asynchronously and release
synchronously inside the block. They are independent, and neither needs the
other first.

- pix_rst_n returns every configuration register to its reset value. The
  source must send the configuration packets again before the next frame
  that needs them. A power-down, in contrast, keeps the configuration.
- pm_rst_n takes the switched domain down within three pix_clk cycles,
  without the handshake, and pm_hdr_ack falls at once. After its release the power control follows
  pm_hdr_req again.
- pix_rst_n in mid-frame, or pm_rst_n during an HDR frame, cuts that frame
  short at the output. These are the only cases in which the downstream
  stage sees a partial frame.

Both resets assert without a clock, and the order of release is free. At
power-on both must be asserted together, because the record of a started
power-down that outlasts pix_rst_n alone is cleared only then. pi_* is taken
from the third rising edge of pix_clk after pix_rst_n rises. A frame whose
pi_sof comes before the power control's ON state has reached pix_clk, or
before the switched reset has released, is a bypass frame, which includes a
frame that starts on one of the first four clocks that take pi_* after
pix_rst_n. After pm_rst_n falls, the load switch must stay closed for at
least four pix_clk cycles, until the clamps and input gates have closed.

Frames at a mode change
=======================

The mode changes only at an input start of frame, so every frame leaves
whole in one mode. HDR frames leave 3P + 36 clocks after their input (P is
the line period, 1124 clocks on the full sensor) and bypass frames 3 clocks
after theirs, with raw pixels in the low 12 bits of each 20-bit output.

- At a power-down the downstream stage sees the last HDR frame complete at
  3P + 36, then bypass frames at 3. The start of the first bypass frame
  comes 3P + 33 clocks earlier than the frame period would put it. Its first
  pair follows the last HDR pair by at least P - 1056 clocks (68 clocks at
  P = 1124).
- At a wake it sees bypass frames at 3, then HDR frames at 3P + 36 from the
  first frame that starts after the wake. The start of the first HDR frame
  comes 3P + 33 clocks later than the frame period would put it.
- A memory test turns the frames that start while it is pending or running
  into bypass frames, with the same two changes at its start and end.

Scan and test
=============

.. table:: Scan chains

   ========================= ============= ===========
   scan_in and scan_out bit  domain        clock
   ========================= ============= ===========
   0 to 7                    switched      pix_clk
   8                         always-on     pix_clk
   9                         always-on     pm_clk
   ========================= ============= ===========

The chains were stitched by placement, so their lengths are those of the
layout. Functional ECO 1 stitched its four new flops into the nearest
switched chains, so release 1.1's chains 5 to 7 are longer. The grade's
placement stitches its chains anew, and its release run gives their
lengths.

.. table:: Chain lengths

   ======== =========== ===========
   chain    release 1.0 release 1.1
   ======== =========== ===========
   0 to 4   1389        1389
   5, 6     1389        1390
   7        1388        1390
   8        517         517
   9        18          18
   ======== =========== ===========

A chain crosses no clock and no power domain, so no lockup latch is needed
on a chain. test_mode is static for the whole of a scan test, and scan_en
is high while shifting. Shift and capture run at 25 MHz on both clocks,
with the same edges on pix_clk and pm_clk. Each scan port, scan_en
included, has 16 ns of the 40 ns period outside the block, counted from the
mean clock arrival at the registers, and a hold time of 0 ns. The tester
can therefore change scan_en up to 16 ns after a clock edge between the
last shift and the capture edge, and between the capture edge and the next
shift. In run r21 the slowest scan_en path to a scan flop or clock gate
left 18.97 ns of setup at the slow corner, and the fastest 0.43 ns of hold
at the fast corner.

test_mode forces isolation off, the input gates open, the switched reset
from pix_rst_n without its synchronizer and the domain clock gate open, so
VDD_HDR must be up (load switch closed) for as long as test_mode is high.

The memory test is started by a rising edge on bist_start, which is
synchronized on pix_clk and may come at any time. The request waits until no
HDR frame is in flight, and then tests all twenty SRAMs, in the time that
the interface gives (teignmouth_hdr interface, section Memory test). Frames
that start while it is pending or running pass through the bypass. bist_done
rises at the end, with bist_fail high if any word read back wrong. Both are
always-on registers, held across a power-down and cleared by the next
request. A request while the switched domain is off or after a power-down
has been reported drained, or a pm_rst_n under a pending or running test,
sets both without a test, within three pix_clk cycles of the request (or of
the fall of pm_rst_n). bist_start held high through a reset is not a
request.

The block is timed in three modes, each at the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V, -40 C, with the SRAM's fast model at -55 C, the
nearest that the kit has).

.. table:: Timing modes

   =========== ========================================================
   mode        what is timed
   =========== ========================================================
   hdr_on      the HDR path, through the clamps and the output select
   hdr_off     the always-on logic and the bypass, with the switched
               domain off
   scan_shift  shift and capture at 25 MHz with test_mode at 1 and
               scan_en free, so its change between them is timed too
   =========== ========================================================

Hand-off views
==============

``make handoff`` writes the views below into
``build/teignmouth_hdr_165/handoff`` from the final layout, and ``make
signoff`` runs it after the sign-off run. The timing models are the
grade's, with pix_clk at 6.06 ns. Releases 1.0 and 1.1 rebuild their views
from their own commits. Release 1.1 differs from release 1.0 at the chip in
the output value of fully flagged pixels, the scan chain lengths above and
the timing, drop and current figures of its run. The grade differs from
release 1.1 in its clock, its chains and those figures. Pins, outline,
supply taps and power intent are the same in all three.
The timing views and the SPEF use that sign-off run's extraction, so they
are only as current as the run in the folder that ``SIGNOFF_OUT`` names.
``manifest.sha256`` lists every file with its checksum.

.. table:: Hand-off views

   ============================================ =====================================================
   file                                         contents
   ============================================ =====================================================
   ``final.gds``                                routed block with the SRAM layouts merged in and
                                                metal fill on Metal1 to Metal5
   ``teignmouth_hdr.lef``                       abstract: signal pins, the twelve supply taps on
                                                TopMetal1, Metal1 to TopMetal1 blocked over the block
   ``final.v``, ``teignmouth_hdr.pg.v``         routed netlist, flat as the DEF and SPEF name it,
                                                without and with supply connections
   ``teignmouth_hdr.v``                         routed netlist with u_aon and u_core as modules,
                                                which the UPF names (see Power intent)
   ``teignmouth_hdr_MODE_CORNER.lib``           timing model for each mode and corner, beside the
                                                flat port timing that the check reads
   ``teignmouth_hdr_MODE.sdc``                  constraints of each mode as the block was signed off
   ``spef/CORNER.spef``                         sign-off extraction at the slow and fast corners
   ``teignmouth_hdr.upf``                       the two power domains, their supplies, and the
                                                clamps and input gates declared as built
   ``ir/``                                      static voltage and current of each supply node, the
                                                supply report (drop and current density), and the IR
                                                summary with a drop map of each rail
   ============================================ =====================================================

MODE is hdr_on, hdr_off or scan_shift and CORNER is slow_1p08V_125C or
fast_1p32V_m40C. Each timing model is written in a session with only its
own corner's libraries loaded. With both corners loaded, a trial in run
r13 gave the fast model the slow corner's minimum period (6.351 ns in place of 2.684 ns
for pix_clk), which would hide hold misses and overstate the period at the
chip. The models are written with the ports undriven, since a driver at a
port would be counted into every arc. They leave out the exceptions that
name an end point (the max-delay bounds and hold false paths into the
synchronizers), so they are slightly pessimistic on those paths.

The models hold no derate, so the chip applies its own on-chip variation
to their arcs and checks. An output pin's capacitance in a model is the block's own
wire on that output (up to 80 fF, on po_data[0]), and the tables are
indexed by the whole load, that wire included, as the timer adds it at
the chip.

The views check (``scripts/check_views.py``) holds each model and SDC to
the LEF: the same signal pins and directions, one cell, the corner's
voltage, every clock-to-output arc and both minimum periods shorter at the
fast corner, and both clocks and the port delays in each SDC. It also
compares the model with the flat timing of the layout in the same
session, without derates, within 10 ps or 1%: each output's late and
early clock-to-output at the SDC's load, and each clocked input's setup
and hold against its clock, from a delay of zero at the pin and no clock
uncertainty. In hdr_on and hdr_off the resets, pm_hdr_req and bist_start
have no input delay, only the max-delay bounds of the SDC, so the flat
timing has no clocked check on them. Their setup arcs in the models
(recovery at the reset synchronizers, setup at the request synchronizers)
are therefore not compared, and the chip keeps those bounds from the
block's SDC. In scan_shift the resets are clocked inputs and are compared.
Its self-test runs on
views with known faults in ``tests/cases/views_faults`` (written by the
script there), and CI runs that self-test.

Reading the views
-----------------

``make read-views`` (run by ``make handoff``) reads each view in the kind
of tool that takes it at the chip, and fails on any warning or error of
the reader.

.. table:: Readers of the hand-off views (run r22)

   ============================== ============ ==============================================
   view                           reader       what is held
   ============================== ============ ==============================================
   ``final.gds``                  KLayout      one top cell of the die's size, 20 SRAMs
   ``teignmouth_hdr.lef``         OpenROAD     the die's size, 102 signal and 12 supply pins
   each ``.lib``                  OpenSTA      linked under a one-instance top: paths to all
                                               43 po_* pins, from all 28 pi_* pins and to
                                               pm_hdr_ack
   ``final.v``, each ``.sdc``,    OpenSTA      the netlist links, every name of the SDC
   ``spef/CORNER.spef``                        resolves, every loaded net is annotated
   ``teignmouth_hdr.v``, ``.upf`` UPF reader   see Power intent
   ============================== ============ ==============================================

Twelve drivers have no parasitics because their nets have no load (a tie
cell's unused output, three unused gate outputs and eight in u_core). The
timing sessions also print the worst slack of each mode and corner with
the hand-off SDC, which came within 4 ps of sign-off's. ``make
test-read-views`` reads an SDC whose reference pins name a register that
does not exist, and passes only if that read fails. The netlist with
supplies (``teignmouth_hdr.pg.v``) is read by the domain netlist script for
each cell's supply, and by no chip LVS tool here.

Power intent
------------

The hand-off UPF (``teignmouth_hdr.upf``) goes with the domain netlist
``teignmouth_hdr.v``, not with the flat ``final.v``. In the domain netlist
the top holds two instances, u_aon (module teignmouth_hdr_aon) and u_core
(module teignmouth_hdr_core), and each holds every cell that the layout
connects to its supply. Buffers, clock cells and tie cells that the flow
added therefore sit in the domain whose rail feeds them. Cell names keep
their flat names under the instance (u_aon/u_out_clamp.g_bit[0].u_gate
for u_aon.u_out_clamp.g_bit[0].u_gate), and ``final.v`` keeps the names of
the DEF and SPEF for flat timing. The domain netlist is regrouped from
``final.v`` by ``scripts/write_domain_netlist.py``, which takes each cell's
domain from its supply pins in ``teignmouth_hdr.pg.v``.

.. table:: Power domains

   ======= ============== ========== ======================== ===================
   domain  elements       supply     supply ports             cells (run r21)
   ======= ============== ========== ======================== ===================
   PD_AON  the top scope  VDD_AON    VDD_AON_0 to VDD_AON_3   3,145 (in u_aon)
   PD_HDR  u_core         VDD_HDR    VDD_HDR_0 to VDD_HDR_3   111,508
   both    ground         VSS        VSS_0 to VSS_3
   ======= ============== ========== ======================== ===================

The supply ports are the twelve tap pins of the abstract. VDD_HDR has the
states ON (1.2 V) and OFF, and the power state table has the rows hdr_on
and hdr_off.

We chose the domain netlist because the router's UPF reader resolves a
domain element only as a module instance or a cell. With the flat netlist,
u_core names nothing (UPF-9015), and PD_HDR would have to list its 111,508
cells by name, which gives a 3.6 MB UPF that changes with every layout. The
reader took such a list (112,837 cells) in a trial on the r16 netlist, but no integrator
can review or keep it.

The output clamps (u_aon/u_out_clamp), the input gates (u_aon/u_in_gate)
and the domain clock gate (u_aon/u_core_clock_gate) are cells of the
netlist, so both isolation strategies of PD_HDR are declared with
``-no_isolation``, and the reader inserts nothing and counts the crossings
as let pass. In a trial on the r16 netlist with the former strategies
(clamp value, isolation signal, location parent), the reader reported all
56 outputs of u_core as crossings without isolation, and with isolation
cells named it would insert a second set.

The reader takes every command of the file, but ``-no_isolation`` only
tells it not to insert cells. That each crossing really meets a clamp or
gate is checked in two other places:

- ``scripts/check_domain_boundary.py`` on the synthesized netlist, by the
  names u_aon and u_core (``make check-boundary``).
- ``scripts/check_upf.tcl`` on the domain netlist, as the reader groups
  it. Every load outside PD_HDR of a net driven inside it must be an
  output clamp, and every net into PD_HDR must come from an input gate
  or the clock gate, through buffers and inverter pairs.

``make check-upf`` reads the UPF with the domain netlist in the router's
UPF reader and makes a floorplan of the abstract's outline, at which the
reader resolves the domains and joins the supplies. It fails on a domain
element that is no module instance or cell, a supply net or port that the
file does not create, a supply port that is no supply pin of the
abstract (or a pin that the file leaves out), a logic port or isolation
signal that is not in the netlist, a domain whose cell count differs from
its elements', a crossing as above, any crossing that the reader reports
bare, and any error or UPF warning of the reader. ``make test-upf-check``
also runs it on ``tests/cases/upf_wrong_element.upf``, whose PD_HDR names
u_core/u_line_buffer, and passes only if that run fails and names the
element. ``make check-domain-netlist`` reads both netlists into OpenROAD
and compares every pin's net, then moves one pin and expects the
comparison to fail. ``make handoff`` runs all three after the views.

.. table:: Power intent checks of run r21

   ============================ ===================================================
   check                        result
   ============================ ===================================================
   check-domain-netlist         114,653 cells, 629,185 pins and ports, 115,639
                                nets connect alike; the moved pin is found
   check-upf                    pass: 38 commands, 35 names, PD_HDR holds 111,508
                                cells, 55 loads out of and 237 nets into it, no
                                bare crossing
   test-upf-check               the wrong element fails, also as UPF-9015
   ============================ ===================================================

On the r16 layout the check found one crossing that the synthesized
netlist does not have, so the boundary check could not see it. The tree
that the flow built on the switched scan enable passed a buffer on VDD_HDR
(fanout90827) and returned to an always-on leaf inverter
(clkbuf_leaf_24_u_aon__0210_), whose input would float while VDD_HDR is
off. The only always-on load of that net, an inverter pair of u_aon that
drives the switched clock gates' test enables, had been put under the
tree. The tree builder now keeps always-on loads of the switched-side
trees on the root net, driven by the input gate itself, and the check
passes on the new layout with no crossing outside the clamps and gates.

Spare cells
===========

Release 2.3 is release 2.2 with 2,503 spare cells, so that a later logic
fix can be made at the chip by a metal-only ECO. Its pins, supply taps,
UPF, timing modes, scan chains and latency are those of release 2.2. The
spares stand in 120 modules and one configuration bank, all placed and
fixed before global placement. They are not in the synthesized
netlist, but they are in the hand-off netlists, the DEF and the GDS, and
they draw leakage only.

.. table:: Spare modules by region

   ====== ================== ======= ====== ==============================================
   region domain and rail    modules cells  positions
   ====== ================== ======= ====== ==============================================
   grid   switched, VDD_HDR  91      1,820  a 15 x 9 grid at 179.74 x 178.08 um over the
                                            switched region (x 6.72 to 2702.88 um, y 83.16
                                            to 1685.88 um), without the points on the
                                            SRAM tiers; the lowest row's points on the
                                            tensor tier stand in the band below it
                                            (y 83.16 to 95.06 um)
   chan   switched, VDD_HDR  20      400    two in each of the ten SRAM pin channels, at
                                            one third and two thirds of its height, each
                                            over two rows (lower rows at y 1285.20 and
                                            1481.76 um in the line-buffer channels,
                                            291.06 and 491.40 um in the tensor ones)
   strip  always-on, VDD_AON 9       198    one every 299.57 um in the strip's second row
                                            from its top (y 75.60 um)
   bank   always-on, VDD_AON 1       85     four rows from x 1245.12 um, over y 37.80 to
                                            52.92 um, beside u_config
   ====== ================== ======= ====== ==============================================

The spare flops are 222 switched and 50 always-on (18 in the strip, 32 in
the bank). In the placed layout of run r49 every functional standard cell
has a module of its own domain within 127.5 um outside the SRAM tiers,
201.8 um in the SRAM pin channels and 163.1 um in the strip.

.. table:: Cells of a module

   ======================== ==================== =============================
   role                     cell                 in
   ======================== ==================== =============================
   flop0, flop1             sg13g2_sdfrbp_1      every module
   nand0, nand1             sg13g2_nand2_2       every module
   nor0, nor1               sg13g2_nor2_2        every module
   inv0, inv1               sg13g2_inv_2         every module
   aoi                      sg13g2_a21oi_1       every module
   oai                      sg13g2_o21ai_1       every module
   mux                      sg13g2_mux2_1        every module
   xor                      sg13g2_xor2_1        every module
   buf                      sg13g2_buf_4         every module
   dly                      sg13g2_dlygate4sd3_1 every module
   tielo0 to tielo4         sg13g2_tielo         every module
   tiehi                    sg13g2_tiehi         every module
   and0, and1               sg13g2_and2_1        strip modules only
   flop00 to flop31         sg13g2_sdfrbp_1      bank
   mux00 to mux15           sg13g2_mux2_1        bank
   and0 to and7             sg13g2_and2_1        bank
   tielo00 to tielo27       sg13g2_tielo         bank
   tiehi                    sg13g2_tiehi         bank
   ======================== ==================== =============================

Each spare is named ``spare_<region>_<position>_<role>``. The position is
``r<RR>c<CC>`` in the grid, the two-digit grid row and column
(``spare_grid_r03c11_nand0``). In a channel it is ``<tier><pair>t<third>``,
with tier ``lb`` for the line buffer (pairs 0 to 5) or ``tn`` for the
tensor store (pairs 0 to 3) and third 1 or 2 (``spare_chan_lb3t2_flop1``).
It is ``s01`` to ``s09`` in the strip (``spare_strip_s04_and1``) and
``cfg`` for the bank (``spare_bank_cfg_flop17``). An ECO finds the spares
by a query of the database or the DEF on this prefix, and takes their
places from their FIXED placement there rather than from the table above.

Every input of a spare is on a tie-low net of its own module,
``spare_<region>_<position>_lo<k>``, driven by that module's ``tielo<k>``
with at most eight loads (in the bank, ``tielo07`` drives
``spare_bank_cfg_lo7``). Every output is open, the tiehi's included. A
spare flop has D, SCD, SCE, CLK and RESET_B tied low, so it is held in
reset, reads 0 while its rail is up, and is on no scan chain and no clock
net. Grid and channel spares are on VDD_HDR and VSS, strip and bank
spares on VDD_AON and VSS. In the block's database the logic spares and
ties are dont_touch and the spare flops are not.

Metal-only ECO
--------------

A chip-level ECO on the block changes only Metal1 to Metal5 and Via1 to
Via4. TopMetal1, which holds the block's grid and taps, TopMetal2 and the
base layers stay as they are.

- A spare is used by taking each input that the fix needs off its tie net
  and onto the fix's net, and by connecting its output. Inputs that the
  fix does not need stay tied.
- A new crossing between the domains, in either direction, takes an
  sg13g2_and2_1 of a strip module, as the specification requires
  (section Isolation and input gating). Its other input takes the enable
  of the output clamps (``output_clamp_enable``) for a switched signal
  into the always-on domain, or that of the input gates
  (``input_gate_enable``) for an always-on signal into the switched
  domain. The strip modules stand next to the existing clamps and input
  gates.
- A spare flop that the fix uses is stitched into a scan chain of its own
  domain and clock by the same ECO, which lengthens that chain by one.
  Its CLK goes to a clock leaf of its own domain. The leaves already
  carry up to eight sinks, the library's fanout limit, so a full leaf is
  split with a spare sg13g2_buf_4. Its RESET_B goes to a reset, or to the
  module's tiehi if it needs none.
- A metal-only ECO cannot add antenna diodes. A long ECO net is therefore
  broken by a jump to a higher metal layer near the gate that it drives.
- A new always-on register, such as a configuration field, goes in the
  bank, which holds one 12-bit field with its programmed register and
  working copy, or two 8-bit fields. Switched spare flops lose their
  state when VDD_HDR is off, and the block must wake without being
  programmed again.
- A switched spare is unknown while VDD_HDR is off, like every switched
  cell, and its output reaches the always-on domain only through a clamp.

Release 2.4
===========

Release 2.4 is metal-only ECO 2 on release 2.3's routed layout. For the
chip it changes these things:

- The configuration has a new register RAW_CLIP_OFF at address 0x13, one
  bit, reset 0 (teignmouth_hdr interface, section Packets and
  configuration). With it at 0, a raw sample of 4095 linearizes to 4095
  whatever the programmed curve, and so is saturated. Software that wrote
  0x13 to release 2.3, where it was ignored, now sets the bit from data
  bit 0. Software that wants release 2.3's output writes 1 to 0x13.
- The masks that differ from release 2.3's, from a per-layer comparison
  of the two GDS files (``make eco2-masks``): Metal2, Metal3, Metal4 and
  Metal5, each with its fill, and Via1 to Via4. Metal1 and its fill, every
  base layer, TopVia1 and TopMetal1 are unchanged, so are the pins and
  the LEF.
- 53 spares are used, in five switched modules, two strip modules and the
  bank; 2,450 are left (the gate table, ``eco/eco2/gates.tsv``). Two of the bank's flops
  now hold RAW_CLIP_OFF and sit on always-on scan chain 8, which grows
  from 517 to 519 bits; the other chains keep their lengths.
- The timing views change a little with the new wiring and fill. The
  ports' budgets are met as before (pi_* setup +0.636 ns, po_* setup
  +1.778 ns at the slow corner, run r57).
- Power in the workload frame's steady state is 194.44 mW (194.36 mW),
  and the static drop at 1.25 times it is VSS 1.133%, VDD_HDR 0.961% and
  VDD_AON 0.331% (run r57), so the supply figures of release 2.3 below
  stand.

Release 2.5
===========

Release 2.5 has release 2.4's function and registers, with the always-on
control mended at resets and power-down, and is a new layout, placed and
routed anew from the floorplan, pins, taps, grid and spare set of release
2.3. A per-layer comparison with release 2.4's GDS finds every base layer,
Metal1 to Metal5 with their fill and Via1 to Via4 changed, and TopVia1 and
TopMetal1 the same. For the chip it changes these things:

- After pix_rst_n with the domain on, a frame whose pi_sof is on one of the
  first four clocks that take pi_* is a bypass frame (two in release 2.4),
  because an HDR frame now also waits for the switched reset to release.
- A power-down that pix_rst_n interrupts completes even when pm_hdr_req
  has returned, and a memory test requested after the drain report is
  refused within three pix_clk cycles.
- After pm_rst_n the load switch must stay closed for four pix_clk cycles,
  and at power-on both resets must be asserted together (section Resets).
- The scan chains are 1302 bits each on chains 0 to 6, 1301 on chain 7,
  530 on the always-on pix_clk chain 8 and 18 on the pm_clk chain 9.
- The timing views, power and IR figures are the new layout's (README,
  table of release 2.5).


What the chip must check or add
===============================

- TopMetal2 over the block: the mesh that lands on the twelve taps, with
  at least eleven TopVia2 cuts on each, and fill to bring TopMetal2 within
  the kit's 25% to 70%. The block draws nothing on TopMetal2.
- The kit's density rules on the assembled chip, TopMetal2's included
  (sign-off leaves them out at block level).
- The chip mesh's own static drop to the taps, within the shares given
  under Supplies, so that the two levels together stay within 2% at 1.25
  times the workload. Releases 2.2 and 2.3 leave the chip its full
  shares.
- Its clock tree to pix_clk and pm_clk, balanced to the block's mean
  arrival at the registers, and hold at the block's ports with the
  hand-off timing models at the fast corner.
- The max-delay bounds on pm_hdr_req, bist_start and the resets, which the
  models leave out, from the block's SDC.
- Antenna rules on its own wires into the block's pins, with the gate and
  diffusion areas and the block's own metal that the LEF gives for each pin.
- The load switch on VDD_HDR, sized for 200 mA, and its sequence
  with pm_hdr_req, as under Power sequence, and that VDD_HDR is up whenever
  test_mode is high.
