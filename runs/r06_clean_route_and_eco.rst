==============================================
r06: clean detailed route, ECO and final layout
==============================================

The r05 fixes to the grid, with the r03 placement, tree and global route.
Global route still reported 645 tracks of overflow against the adjusted
capacity, every edge with free tracks (GRT-9010): 311 in the pin channels,
60 at their mouths, 243 in open rows round the memory test's comparison
logic. Detailed routing was run on it, since r05 had shown that the
router closes signal wiring there.

Results
=======

===================================== =========== =========== ===========
figure                                global      routed      after Placement density by region, against r01, with the map below:

=========================== ======= =======
region                      r01     r06
=========================== ======= =======
always-on strip             0.26    0.25
array region                0.57    0.56
middle band                 0.64    0.63
SRAM tiers and channels     0.47    0.44
=========================== ======= =======

The array region holds 56% of its free area in cells, below the 80% that
review finding DR-9 feared, and global route shows no overflow there; the
overflow that is left lies in the channels and round the memory test.

.. image:: r06_place_density.png

ECO
===================================== =========== =========== ===========
setup WNS / TNS, slow                 -0.242/-1.84 +0.153 / 0 +0.147 / 0
setup WNS, fast                       +2.407      +2.448      +2.389
hold WNS, slow                        +0.155      +0.083      +0.288
hold WNS, fast                        +0.079      +0.063      +0.110
router violations                                 0           0
antenna violations                                0           0
design area, um2                      3,106,607   3,106,662   3,122,343
===================================== =========== =========== ===========

Routed figures are from the router's own extraction with the platform's
rules. The first report of this route read hold at -0.431 ns, because the
extraction had been run without -for_timing and the timer saw no wires;
the stages now extract for timing.

Detailed routing took 43 s on 8 threads, the ECO's route of its 3,722
touched nets 19 s, and the whole flow from floorplan to routed database
about 3 minutes. The final layout holds 114,405 cells, 10 diodes and 20
SRAMs. The pix_clk tree has 2,431 buffers at depths 11 to 16, with registers
between 1.974 and 2.072 ns at the slow corner, the SRAM clock pins 0.624
to 0.657 ns ahead of the mean, and all 74 port registers within 0.133 ns
of it.

Placement density by region, against r01, with the map below:

=========================== ======= =======
region                      r01     r06
=========================== ======= =======
always-on strip             0.26    0.25
array region                0.57    0.56
middle band                 0.64    0.63
SRAM tiers and channels     0.47    0.44
=========================== ======= =======

The array region holds 56% of its free area in cells, below the 80% that
review finding DR-9 feared, and global route shows no overflow there; the
overflow that is left lies in the channels and round the memory test.

.. image:: r06_place_density.png

ECO
===

The ECO found 153 slew and 960 capacitance limits broken (the latter are
the SRAM read outputs, whose Liberty limit of 6.4e-14 pF no load meets)
and 32 hold ends under the 0.1 ns margin. It added 200 buffers, resized
147 cells and added 1,898 hold buffers, then rerouted with no violation.
No SRAM input is over its 0.595 ns slew limit after it.

Unchecked
=========

The channels' residual global-route overflow was not brought to zero
(r03). The GDS was streamed with KLayout and the SRAM and cell layouts
merged; its pins stand on the pin datatype (2) and the drawing one, with
their names on datatype 25. DRC and LVS are left to the sign-off run (r07).
