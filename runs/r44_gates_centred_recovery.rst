=====================================================
r44: clock gates at their sinks, and power recovery
=====================================================

Run r43's layout with two changes to the flow (commit 8ce2c43), rebuilt
from the clock tree on, then ``signoff run --only power,ir,slack``:

- Before the tree is built, each clock gate below the domain gate moves to
  the centre of the sinks that it clocks (the sixteen delay entries', the
  regression's, the memory test's and the tensor store's), and the two
  configuration gates move along the always-on strip to theirs. In r43 the
  entry gates stood 61 to 361 um from their flops' centre and the
  regression's gate 1,076 um from its 4,128 flops'.
- The second ECO round runs the router's power recovery after its setup
  and hold repair, keeping a setup floor of 0.15 ns: the spread of the
  ECO's extraction against sign-off's on the 200 worst endpoints (47 ps,
  run r30) and 0.1 ns for the resized cells' nets, which are routed again.

Results against r43
===================

==============================  ==========  ==========
figure                          r43         r44
==============================  ==========  ==========
power in the window (mW)        194.84      194.96
clock group (mW)                25.51       25.76
clock tree buffers              5,146       5,083
setup, slow (ns)                +0.238      +0.245
hold, fast (ns)                 +0.078      +0.080
hold in hdr_on, fast (ns)       +0.104      +0.103
VSS / VDD_HDR drop (window)     1.073% /    1.059% /
                                0.903%      0.907%
global-route overflow           3,107       3,102
==============================  ==========  ==========

Moving the gates changed the clock power by +0.25 mW and the slack by a
few picoseconds. The tree below each gate was already balanced to the
domain's registers (slow arrivals 1.911 to 2.049 ns, SRAM branch 0.598 to
0.661 ns ahead), and the wire above the gates toggles on every clock as
the wire below the regression gate nearly does (92.3% of the window's
clocks), so the gates' places matter little here. We keep the step,
which puts every gate where its tree starts.

The power recovery gave nothing back. In the second ECO round it resized
9,748 cells and took setup from +0.238 ns down to +0.004 ns (60 endpoints
under the floor), then reverted all of it::

    [INFO RSZ-9930] The repair is taken back (WNS 0.004, TNS -3.1, area -0.2%): it saved no area, or it cost slack.

Scratch runs on the same databases, not kept, tried a 0.4 ns floor, 20%
of the paths, sizing alone, and no buffering, pin swaps or remapping; each
ended with every step taken back and the layout as before. The recovery
stays in the flow, where it costs a few seconds. On release 2.2's final
layout (runs r47 and r48) it again took back every step it tried, at
+0.332 ns in the ECO's own timing, so the release's power has no part
from it.
