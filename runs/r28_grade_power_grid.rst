==============================
r28: power grid for the grade
==============================

The 165 MHz grade draws about 10% more current than release 1.1, and the
chip's mesh takes 0.505% (VSS) and 0.606% (VDD_HDR) of the 2% that both
levels share at 1.25 times the workload's power. The block's own drop
must therefore stay at or under 1.49% on VSS and 1.39% on VDD_HDR at that
power. Release 1.1's grid (run r26) gave 1.545% and 1.451% at release
1.1's current, about 1.70% and 1.60% at the grade's, so the grid has to
lose at least 13% of its drop for the same current. We sized it for about
25%.

Cause
=====

We read release 1.1's static IR files (r26, ECO layout, DEF cf54c3af)
and its maps. The drop grows with the distance east or west of the taps,
and is worst in the middle of the die (x 1100 to 1400 um), in the
line-buffer channels:

- TopMetal1 runs north to south only. Every milliampere that leaves a
  tap sideways goes along Metal5 (3 um every 30.24 um per net, about
  1.04 ohm a square) and the followpins (about 2.3 ohm a square), against
  0.066 ohm a square for the 16 um TopMetal1 straps. Across a line at
  x 2030 um, 32.5 mA of VSS ran along Metal5 and 4.6 mA along the rails,
  out of the 91.5 mA of the two east taps.
- Metal5 stops at the SRAM strips, so in both tiers the channels draw
  down their own TopMetal1 straps and through their Metal5 pieces only.
  The worst pins of both rails sit in line-buffer channels (VSS at
  (1388.8, 1368.7) between the halves of slot 4, VDD_HDR at
  (1129.1, 1198.8) between those of slot 3).

A sheet model of the grid (each net as an anisotropic sheet on a 5 um
mesh, loaded with every cell's power from r26's analysis at its pin,
fed at the four taps) gave a worst drop of 14.5 mV on VSS and 13.8 mV on
VDD_HDR, against sign-off's 14.83 and 13.93 mV, at the same places. It
leaves out the rails' and stacks' local drop. On that model:

======================================  ==========  ==========
grid                                    VSS (mV)    VDD_HDR (mV)
======================================  ==========  ==========
release 1.1 (TopMetal1 16, Metal5 3)    14.49       13.80
TopMetal1 22 um                         13.20       12.61
Metal5 5 um outside the tiers           13.11       12.58
TopMetal1 22, Metal5 5 outside tiers    11.84       11.41
TopMetal1 22, Metal5 5 everywhere       10.61       10.12
======================================  ==========  ==========

Wider TopMetal1 alone gains only about 9%, because the drop builds up
across the die, not along it. Metal5 in the channels counts as much as
in the middle band, since the worst pins sit in the channels.

Change
======

- TopMetal1 straps 22 um wide (was 16), 3 um apart, at the same centres,
  so the taps stay where the sign-off configuration puts them.
- Metal5 straps 5 um wide (was 3), on the same rails, also in the
  channels. Metal5 straps need no stack through Metal2 to Metal4, so the
  channels keep their tracks below Metal5.
- The SRAM grid's via arrays keep 33 columns, the width that a 16 um
  strap gave them, so that their Metal5 pads over the strips stay as
  they were.
- Where a wider strap now reaches a few um past a channel's edge,
  pdngen draws a Metal5 pad for the rail stack there, which floated once
  the channel's stacks were thinned (295 floating pads, ``make
  check-grid`` failed on VSS and VDD_HDR). Those pads are now removed
  with the stacks, and the grid check passes on the new floorplan.

Results
=======

We built the layout of the grid change with ``make final
PNR_THREADS=4`` in a fresh build folder, from the head's grade RTL and
constraints, before the pad fix above. The detailed router had not finished
when this record was written, so sign-off's ir check (``signoff run
signoff/teignmouth_hdr_165.toml --only ir --out build/so_ir``) had not
run on it, and the drop of the new grid is so far the model's only. The
baseline below is the head with release 1.1's grid, built in the main
build folder.

======================================  =================  =================
figure                                  release 1.1 (r26)  this run
======================================  =================  =================
pix_clk period (ns)                     6.667              6.06
power at the workload (mW)              180.68             not run
drop VDD_HDR, workload power            1.161%             not run
drop VDD_HDR, 1.25 times                1.451%             not run
drop VSS, workload power                1.236%             not run
drop VSS, 1.25 times                    1.545%             not run
drop VDD_AON, 1.25 times                0.248%             not run
followpin rail bound, 1.25 times        58.8%              not run
======================================  =================  =================

Against the grade built on release 1.1's grid, after global routing:

======================================  =================  =================
figure                                  grade, old grid    grade, this grid
======================================  =================  =================
overflow (tracks)                       7,486              8,370
Metal3 / Metal5 overflow                2,351 / 715        3,998 / 926
gcell edges short of real tracks        0                  21
overflow in open rows                   1,486              3,008
overflow in pin channels                3,096              1,933
setup slow WNS (ns), global route       -5.165             -4.412
======================================  =================  =================

The overflow got worse, by 12% in all and twice over in the open rows,
and 21 gcell edges are short of real tracks. The wider Metal5 takes
about one track in seven outside the SRAMs, and the router moved
horizontal wires onto Metal3. The pin channels' overflow fell, which
we have not explained. Setup fails far on both
layouts, since the grade's timing fixes are not in yet, so the
difference in slack is not read as a gain.

What went unchecked
===================

- Sign-off's ir check, the drop per rail at 1 and 1.25 times, the
  supply check's rail bound, the routed setup and the router's
  violations of this layout were not read here. The model predicts
  about 27% less sheet drop on both rails for the same current. Taken as
  25% for the local drop that it leaves out, that gives about 1.27%
  (VSS) and 1.20% (VDD_HDR) at 1.25 times the grade's power, but that is an estimate until sign-off's ir check has run.
- The layout with the pad fix was built only to the floorplan and its
  grid checked (``check_grid``: all three nets connected). It was not
  placed or routed.
- The overflow result calls for another try before this grid is taken:
  Metal5 at 4 um, or 5 um only in the middle band and the channels,
  keeps more of Metal5 for the router, at less of the gain.
