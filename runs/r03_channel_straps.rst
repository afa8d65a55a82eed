=========================================
r03: narrow straps down the pin channels
=========================================

Changes from r02:

- After the grid is built, every TopMetal1 strap over a pin channel is cut
  back to the tier's edge, and each channel gets one 2.4 um strap per net
  down its middle, with a stack of five-cut vias to every rail that the
  channel's edges cut short. The Metal5 straps stop at the strips, so the
  narrow straps run 35 um past the channel's mouth to meet the main mesh.
  29 straps were cut back at the ten channels.
- The RTL had changed under the run: the switched reset now passes the
  input gates, and synthesis folds the synchronizer's test-mode mux into an
  AND with the reset request. The timer then found the power control's
  reset release reaching 372 switched reset pins around the synchronizer,
  at -1.76 ns of recovery slack, and the tree stage's repair was taken back
  twice (RSZ-9930). Only an assertion can pass that way, so the path is
  bounded like the other crossings (set_max_delay one pix_clk period,
  -ignore_clock_latency, no hold).
- The scan-enable multicycle first named no capture clock, and the pm_clk
  registers behind scan enable read -163 ns of hold; it now applies to
  pix_clk captures alone.

Results
=======

==================================== ============== ==============
figure                               r02            r03
==================================== ============== ==============
setup WNS, slow, after the tree      +0.117 ns      +0.405 ns
hold WNS slow / fast, tree           +0.145/+0.100  +0.110/+0.100
setup WNS / TNS, slow, global route  -0.260/-1.41   -0.283/-1.16
overflow, tracks                     5,292          628
  of which in pin channels           3,984          336
  at channel mouths                  257            87
  always-on strip                    518            4
==================================== ============== ==============

Global-route overflow by layer: Metal2 376, Metal3 106, Metal4 91,
Metal5 55. The router reports every overflowing edge as having free tracks
(GRT-9010): the overflow is against the adjusted capacity.

What was left
=============

The remaining overflow lies in the channels (vertical, across their whole
width, so through-capacity rather than pin access) and in the middle band
round x 700 to 800 um, where the memory test's 960 read-data nets meet its
comparison logic (u_bist at a mean of (714, 1039) um). A second global
route with 0.45/0.4/0.1/0.1 left 63 tracks, 0.4/0.35/0.1/0.1 left 36;
neither reached zero, and more congestion rounds or other seeds changed
nothing.

Unchecked
=========

Detailed routing was not run on this database.
