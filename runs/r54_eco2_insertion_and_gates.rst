===================================================
r54: ECO 2 insertion study and gate table
===================================================

Before any patch was written, both places where a full-scale clip can
enter the input stage were timed on release 2.3's final layout (commit
7cc0546, final DEF 5e5243b4, rebuilt byte for byte by ``make final`` on
this machine) with the slow-corner SPEF of sign-off's run on that layout,
in hdr_on (``make eco2-insertion``, ``flow/teignmouth_hdr_eco2/insertion.tcl``).
The gate table was then written by cell type, and the patch stage's gate
report (``reports/eco2_gates.rpt``) gives each pin's net, its loads and
the cell's distance to the net's driver or farthest load.

Insertion study
===============

From ``reports/insertion.rpt``::

    insertion: register 2 pixel 0 offset 11 D arrival +6.391 required +7.529 slack +1.138 from u_aon.u_config.knee[24]$_DFF_PN1_/Q
    insertion: register 2 pixel 0 slope   7 D arrival +6.775 required +7.536 slack +0.761 from u_aon.u_config.knee[0]$_DFF_PN1_/Q
    insertion: register 2 pixel 0 raw_pair tightest +0.691 (bit 0)
    insertion: register 2 pixel 1 offset 23 D arrival +6.366 required +7.503 slack +1.137 from u_aon.u_config.knee[0]$_DFF_PN1_/Q
    insertion: register 2 pixel 1 slope  15 D arrival +6.623 required +7.483 slack +0.861 from u_aon.u_config.knee[0]$_DFF_PN1_/Q
    insertion: register 2 pixel 1 raw_pair tightest +0.827 (bit 12)
    insertion: register 3 pixel 0 linear_pair worst D slack +0.432 (bit 5, arrival +7.082)
    insertion: register 3 pixel 0 saturating select u_core.u_input_stage._3074_/Y, fanout 2, arrival +6.834
    insertion: register 3 pixel 1 linear_pair worst D slack +0.566 (bit 13, arrival +7.097)
    insertion: register 3 pixel 1 saturating select u_core.u_input_stage._3037_/Y, fanout 2, arrival +6.888

At register 2 the OR's late input is the present D net of offset bit 11
or slope bit 7, which arrives from the knees through the segment select
(6.37 to 6.78 ns, clock latency included), with 0.76 to 1.14 ns of slack.
The clip starts a stage earlier at raw_pair, whose tightest path through
any bit still has 0.69 ns. At register 3 the saturating select is a
nand2 driving two inverters of six loads each, arriving at 6.83 and 6.89
ns, and the worst linear_pair bit has 0.43 ns; an OR there, a buffer for
its twelve loads and the detour to the nearest module would leave well
under the 0.1 ns plus a cell that the plan asks for. Register 2 was
taken. It needs no new switched flop.

Gate table
==========

``eco/eco2/gates.tsv`` lists 56 cells: 51 spares and five functional
flops whose D or SCD moves. Two tie-high cells of the grid modules
r00c07 and r00c08 are used as well, for the o21ai and xor2 inputs that
must be 1, so 53 spares are in use.

- A pixel's clip is the AND of its twelve raw bits and the enable. Each
  module gives three nand2-like cells (two nand2 and the a21oi with B1
  left on its tie), three nor2-like cells (two nor2 and the o21ai with
  B1 high), a mux2 that serves as an AND with one data input on its tie,
  two inverters and an xor2 that inverts with one input high. The raw
  bits east of x 1240 um (8 a pixel) go to r00c07 and r00c08, those west
  of it to r00c06, and each pixel's last AND, the mux2 with the enable and
  the two ORs (nor2 and inverter each) sit near the pixel's offset and
  slope flops: chan_tn3t1 in the tensor tier's fourth channel for pixel
  0, r00c05 for pixel 1.
- The always-on part is in the bank: two and2 and five mux2 decode
  0x13 from the packet decoder's data register (bits 16 to 23), a mux2 is
  the programmed bit's load, flop01 the programmed register and flop09
  the working copy, whose Q_N is the enable. The strip module s04's and2
  is the input gate, with the input gates' enable ``u_aon._0300_`` on its
  other input, and s05's inverter drives the two flops' reset from the
  reset tree's level above its leaves.

Loads and distances (``reports/eco2_gates.rpt``, ``reports/eco2_nets.rpt``):

============================  ==========================================
item                          figure
============================  ==========================================
raw_pair taps                 24 nets, 3 to 7 loads before, 4 to 8 after
raw bits to r00c06            26 to 76 um
raw bits to r00c07            83 to 191 um
raw bits to r00c08            226 to 396 um
longest ECO net               pixel 1's east half, r00c08 to r00c05,
                              642 um
OR output to offset/slope D   65 to 109 um
clock leaves                  programmed leaf 3 to 4 sinks, working leaf
                              6 to 7 sinks
reset level above the leaves  6 to 7 loads
scan enable leaf              5 to 7 loads
input gates' enable net       7 to 8 loads
============================  ==========================================

No tapped net passes the library's fanout of 8, so no buffer was needed.
The programmed leaf had room and the working leaf had one slot left, so
no spare buf_4 was hung from a level above. The reset leaves near the
bank were all full, and the reset tree inverts at its leaves, so the
strip's inverter (not a buffer) stands in for a leaf. No new switched
flop is used, so no switched leaf takes a sink.

Not checked here: the routed lengths and the ECO's own timing, which
the dry run (r56) gives.
