==================================================
r05: first detailed routes, grid faults in TopVia1
==================================================

Detailed routing of the r03 database (628 tracks of adjusted overflow, all
with free real tracks) was tried to learn how long it takes and what it
leaves. It ran in 37 s on 8 threads.

First route
===========

13,143 violations were left after five rounds (DRT-9910), every one in the
supply grid:

::

   6614 Cut Spacing  TopVia1  VDD_HDR
   6500 Cut Spacing  TopVia1  VSS
     12 Metal Spacing, 9 Cut Short, 5 Min Width, 2 Short  TopMetal1/TopVia1

The Metal5 straps were meant to stand centred on a rail of their own net
(eight rows apart), so that the rail stacks pass through them. With an
offset of 6.06 um they stood 1.5 um off: at x 1941.72 um the strap's 3 x 4
TopVia1 array at y 841.44 and the rail stack's 1 x 4 array at y 842.94
left 0.24 um between cuts, against 0.42. Fix: an offset of 7.56 um, which
puts every Metal5 strap on a rail of its net.

Second route
============

394 violations: 192 cut shorts and 192 cut spacings in TopVia1 at
y 86.76 um, where the first VDD_HDR Metal5 strap is clipped at the domain
boundary and its array no longer lines up with the rail stacks', and 10
TopMetal1 spacings between the two narrow channel straps (1.6 um apart).
Fix: a rail stack's TopVia1 array is dropped wherever a strap's array
covers it (3,197 of them; the strap's array joins both), and the narrow
straps stand 2.0 um apart. The cut-back straps over the channel mouths
are now removed over the narrow straps' whole length, and rails just
outside the tier that the channel cuts short get stacks too, which
check_power_grid had found cut off.

Signal routing was clean in both routes.
