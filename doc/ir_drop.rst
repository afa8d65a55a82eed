..
   Written by scripts/ir_maps.py (make ir-maps) from the static IR files of
   sign-off run r59 (release 2.4, commit 4da9afd). Rerun it rather than edit
   this file.

==============
Static IR drop
==============

teignmouth_hdr takes two supplies and a ground. VDD_HDR feeds the switched
region and VDD_AON the always-on strip along the south edge, and VSS returns
the current of both. Each net enters at four taps on TopMetal1. The figures
and maps below are read from the static IR files of sign-off run r59
(release 2.4, commit 4da9afd), on the layout DEF whose checksum begins
42006073. The run was made with pix_clk at 6.06 ns, as
teignmouth_hdr_165_eco2.json sets it. The analysis loads every cell with its
power in the workload run (194.4 mW on the run test=workload, mode hdr_on,
corner typ_1p20V_25C) and holds each tap at its ideal voltage. Sign-off's IR
check passed in that run.

Drop and current
================

=======  ============  ===========  ===============  ==============  ==============  =======
rail     current (mA)  x 1.25 (mA)  worst drop (mV)  x 1.25 (mV)     mean drop (mV)  pins
=======  ============  ===========  ===============  ==============  ==============  =======
VDD_AON  3.54          4.43         3.18 (0.265%)    3.97 (0.331%)   0.63            14,178
VDD_HDR  158           198          9.23 (0.769%)    11.53 (0.961%)  5.65            241,912
VSS      162           202          10.88 (0.907%)   13.60 (1.133%)  6.87            256,070
=======  ============  ===========  ===============  ==============  ==============  =======

The specification limits the static drop of each rail to 2% of 1.2 V at 1.25
times the peak workload's power. The grid is a resistor network fed at ideal
taps, so its drop is linear in the load current, and the columns at 1.25
times are the run's own figures multiplied by 1.25. Sign-off checks the same
limit at the workload's power, as 1.6% (19.2 mV). A rail's current is the
power that the analysis placed on it, to the three digits that the rail's
log gives, over 1.2 V.

Block shares
============

=======  ==================  ===============  =================  ======
rail     drop at x 1.25 (%)  chip's mesh (%)  block's share (%)  result
=======  ==================  ===============  =================  ======
VDD_HDR  0.961               0.606            1.39               pass
VSS      1.133               0.505            1.49               pass
=======  ==================  ===============  =================  ======

The chip's mesh adds its own drop to the block's, and the two together must
stay within 2% at 1.25 times the workload's power. The mesh's part is the
chip's figure at the grade's current, and the block's share is what it
leaves. The script fails when a rail's drop exceeds its share, beside sign-
off's own check.

Current per tap
===============

=======  =========  ================  ============  ===========  ==============  ========================
rail     layer      centre x, y (um)  current (mA)  x 1.25 (mA)  pin width (um)  x 1.25 (mA/um, of limit)
=======  =========  ================  ============  ===========  ==============  ========================
VDD_AON  TopMetal1  341.72, 45.36     1.29          1.61         17.00           0.09 (0.6%)
VDD_AON  TopMetal1  991.72, 45.36     0.98          1.22         17.00           0.07 (0.5%)
VDD_AON  TopMetal1  1691.72, 45.36    0.59          0.73         17.00           0.04 (0.3%)
VDD_AON  TopMetal1  2391.72, 45.36    0.69          0.86         17.00           0.05 (0.3%)
VDD_HDR  TopMetal1  691.72, 423.36    24.16         30.20        17.00           1.78 (11.8%)
VDD_HDR  TopMetal1  2041.72, 423.36   53.14         66.43        17.00           3.91 (26.1%)
VDD_HDR  TopMetal1  691.72, 1270.08   30.95         38.69        17.00           2.28 (15.2%)
VDD_HDR  TopMetal1  2041.72, 1270.08  50.23         62.78        17.00           3.69 (24.6%)
VSS      TopMetal1  666.72, 423.36    24.59         30.73        17.00           1.81 (12.1%)
VSS      TopMetal1  2016.72, 423.36   55.16         68.95        17.00           4.06 (27.0%)
VSS      TopMetal1  666.72, 1270.08   32.87         41.09        17.00           2.42 (16.1%)
VSS      TopMetal1  2016.72, 1270.08  49.42         61.78        17.00           3.63 (24.2%)
=======  =========  ================  ============  ===========  ==============  ========================

A tap's current is the sum of the currents in the current file's segments
that cross the edge of a square as wide as the tap's pin around its centre.
The four taps of each rail add up to its current above within 1%, or the
script stops. Each pin spans its strap's width, and the last column gives
the tap's current at 1.25 times over that width against the layer's DC limit
in the technology LEF. The solver's current file carries a strap's current
across each Metal5 crossing in a single lateral link between via nodes, so
it gives no density of its own at a tap.

Worst drop
==========

=======  ==================================  ================  ======  ==========================================================================================================
rail     supply pin of                       x, y (um)         layer   where
=======  ==================================  ================  ======  ==========================================================================================================
VDD_AON  ``input70899``                      7.65, 41.75       Metal1  always-on strip
VDD_HDR  ``u_core.u_tensor.u_store._1304_``  242.84, 441.82    Metal1  switched region, in the channel between SRAMs ``u_tensor.u_store.g_column[0].g_slot[0]`` and ``g_slot[1]``
VSS      ``sram_pin_buffer72066``            1451.22, 1262.83  Metal1  switched region, in the channel between SRAMs ``u_line_buffer.g_slot[4].g_half[0]`` and ``g_half[1]``
=======  ==================================  ================  ======  ==========================================================================================================

The layer is the one that the voltage file gives for the pin's node.

Maps
====

Each map bins the rail's pin voltages in squares of two rows and shows the
largest drop in each, on one scale for every rail, from 0 (blue) to 19.2 mV
(red). The bar under each map gives that scale, with a tick every 4.8 mV.
White squares mark the taps and a black cross the worst pin. Light grey bins
hold no pin of the rail, and the SRAMs are a darker grey.

.. figure:: ir_drop_VDD_AON.png
   :alt: static drop map of VDD_AON

   VDD_AON: 14,178 pins in bins of 7.56 um, worst 3.18 mV. Its height is
   drawn at 4 times the scale of its width, so that the strip can be read.

.. figure:: ir_drop_VDD_HDR.png
   :alt: static drop map of VDD_HDR

   VDD_HDR: 241,912 pins in bins of 7.56 um, worst 9.23 mV.

.. figure:: ir_drop_VSS.png
   :alt: static drop map of VSS

   VSS: 256,070 pins in bins of 7.56 um, worst 10.88 mV.

Current density
===============

The project's supply check covers the current density of the grid.
``make handoff`` writes its report (``supply.rpt``) into the hand-off's
``ir`` folder, beside a copy of this summary.
