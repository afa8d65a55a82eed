======================================================
r04: density limit in the pin channels (failed, undone)
======================================================

The channels held 25 to 73% of cells, about half of them from the window,
solver and memory test rather than the registers at the SRAM pins. A
partial placement blockage of 35% over each channel (halos excluded) was
tried to keep other logic out.

Results
=======

==================================== =============== ================
figure                               r03             r04
==================================== =============== ================
setup WNS, slow, placement           +0.125 ns       -0.569 ns
setup WNS, slow, after the tree      +0.405 ns       -0.638 ns (137 ends)
global route                         628 overflow    failed (GRT-0116)
==================================== =============== ================

The global router stopped with GRT-1285: 2,989 nets had to cross the edge
of the area from (0, 0) to (1036.8, 1094.4) um over 2,593 tracks. The
tree stage's repair reached +0.288 ns and was taken back (RSZ-9930), with
2,161 slew, load or fanout limits left because the rows near the channels
had no room for buffers.

Diagnosis and decision
======================

Pushing the channel logic out moved it into the middle band, where the
window's own paths lengthened (window to window -0.638 ns) and the
west half of the die ran short of tracks. The limit was removed; the
channel logic stays where the placer puts it.
