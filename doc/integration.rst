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

Pins
====

- Pixel input (pi_*) on the west edge, within the always-on strip.
- Pixel output (po_*) on the east edge, within the always-on strip.
- Clocks, resets, the power handshake, scan and memory-test pins on the south
  edge, near the middle.
- Supply taps on TopMetal1, as below.

Every output of the block is driven from the always-on domain. The block
clamps its switched outputs itself, so the chip needs no isolation of its
own at the block's outputs.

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

The nominal supply is 1.2 V on both rails. At the workload (every sample
valid, typical corner) the sign-off run's drop analysis puts 175 mW on
VDD_HDR and 7.1 mW on VDD_AON (run r13), that is 146 mA and 5.9 mA, or
about 37 mA and 1.5 mA a tap if the taps share alike. How the current
divides between the taps was not measured. TopMetal2 over the block
belongs to the chip, and the chip connects to the block only at the
twelve tap pins. At the kit's TopVia2 limit of 10 mA a via, a 37 mA tap
needs at least six TopVia2 cuts to stay under 70% of it, and the
specification's 1.25 times the workload needs seven.

The specification's static IR-drop limit applies from the tap pins down, so
the chip's own drop to the taps comes on top of it.

The block's grid covers 62.9% of its area in TopMetal1 (2,885,251 um2 of
straps in the routed DEF of run r11), inside the kit's global TopMetal1
density window of 25% to 70% (SG13G2 Layout Rules, section 5.22
TopMetal1), so the block needs no TopMetal1 fill.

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
most 15 ps of setup at the slow corner and 7 ps of hold at the fast one
(run r14). Fill keeps 1 um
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

pm_hdr_req must stay low until pm_hdr_ack has fallen. The block lowers
pm_hdr_ack only after the last HDR frame has left and any memory test has
finished, which can take up to about one frame time (16.7 ms at 60 frames/s)
plus a memory test. VDD_AON and VSS stay up throughout, and frames pass
through the bypass while VDD_HDR is off.

Clocks
======

.. table:: Clocks

   ======== ========== ================================ ==========================================
   clock    frequency  source                           used by
   ======== ========== ================================ ==========================================
   pix_clk  150 MHz    the chip's clock tree, the       both domains, all but the power control
                       clock of the sensor receiver
                       and the tone-mapping stage
   pm_clk   25 MHz     the chip's power manager,        the power control only
                       asynchronous to pix_clk
   ======== ========== ================================ ==========================================

The port budgets at 150 MHz are 3.0 ns of input delay on pi_* (the sensor
receiver alongside) and 2.7 ns of output delay on po_* (the tone-mapping
stage). pm_hdr_req and bist_start are synchronized inside the block and may
change at any time. In scan shift both clocks run at 25 MHz.

Resets
======

pix_rst_n and pm_rst_n are active low, assert asynchronously and release
synchronously inside the block. They are independent, and neither needs the
other first.

- pix_rst_n returns every configuration register to its reset value. The
  source must send the configuration packets again before the next frame
  that needs them. A power-down, in contrast, keeps the configuration.
- pm_rst_n takes the switched domain down at once, without the handshake,
  and pm_hdr_ack falls. After its release the power control follows
  pm_hdr_req again.
- pix_rst_n in mid-frame, or pm_rst_n during an HDR frame, cuts that frame
  short at the output. These are the only cases in which the downstream
  stage sees a partial frame.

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

test_mode is static for the whole of a scan test, and scan_en is high while
shifting. Shift runs at 25 MHz on both clocks, with 16 ns of the 40 ns
period budgeted outside the block on each scan port. test_mode forces
isolation off, the input gates open, the switched reset from pix_rst_n and
the domain clock gate open, so VDD_HDR must be up (load switch closed) for
as long as test_mode is high.

The memory test is started by a rising edge on bist_start and reports on
bist_done and bist_fail. It needs the switched domain up. With the domain
off it reports done and fail at once without running.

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
   scan_shift  the scan chains at 25 MHz, test_mode and scan_en at 1
   =========== ========================================================

Hand-off views
==============

``make handoff`` writes the views below into ``build/teignmouth_hdr/handoff``
from the final layout, and ``make signoff`` runs it after the sign-off run.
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
   ``final.v``, ``teignmouth_hdr.pg.v``         routed netlist, without and with supply connections
   ``teignmouth_hdr_MODE_CORNER.lib``           timing model for each mode and corner, beside the
                                                flat port timing that the check reads
   ``teignmouth_hdr_MODE.sdc``                  constraints of each mode as the block was signed off
   ``spef/CORNER.spef``                         sign-off extraction at the slow and fast corners
   ``teignmouth_hdr.upf``                       the two power domains, their supplies and clamps
   ``ir/``                                      static voltage and current of each supply node, and
                                                the supply report (drop and current density)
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
