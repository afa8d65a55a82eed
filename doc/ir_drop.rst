..
   Written by scripts/ir_maps.py (make ir-maps) from the static IR files of
   sign-off run r35, commit 4dbe1bd. Rerun it rather than edit this file.

==============
Static IR drop
==============

teignmouth_hdr takes two supplies and a ground. VDD_HDR feeds the switched
region and VDD_AON the always-on strip along the south edge, and VSS returns
the current of both. Each net enters at four taps on TopMetal1. The figures
and maps below are read from the static IR files of sign-off run r35, commit
4dbe1bd, on the layout DEF whose checksum begins d3c7e80f. The run was made
with pix_clk at 6.06 ns, as design.json sets it. The analysis loads every
cell with its power in the workload run (198.8 mW on the run test=workload,
mode hdr_on, corner typ_1p20V_25C) and holds each tap at its ideal voltage.
Sign-off's IR check passed in that run.

Drop and current
================

=======  ============  ===========  ===============  ==============  ==============  =======
rail     current (mA)  x 1.25 (mA)  worst drop (mV)  x 1.25 (mV)     mean drop (mV)  pins
=======  ============  ===========  ===============  ==============  ==============  =======
VDD_AON  6.82          8.52         2.63 (0.219%)    3.29 (0.274%)   1.17            14,583
VDD_HDR  159           199          12.30 (1.025%)   15.38 (1.282%)  5.86            238,416
VSS      166           207          15.64 (1.303%)   19.55 (1.629%)  7.24            252,979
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
VDD_HDR  1.282               0.606            1.39               pass
VSS      1.629               0.505            1.49               FAIL
=======  ==================  ===============  =================  ======

The chip's mesh adds its own drop to the block's, and the two together must
stay within 2% at 1.25 times the workload's power. The mesh's part is the
chip's figure at the grade's current, and the block's share is what it
leaves. The script fails when a rail's drop exceeds its share, beside sign-
off's own check.

Current per tap
===============

=======  =========  ================  ============  ===========
rail     layer      centre x, y (um)  current (mA)  x 1.25 (mA)
=======  =========  ================  ============  ===========
VDD_AON  TopMetal1  341.72, 45.36     1.41          1.77
VDD_AON  TopMetal1  991.72, 45.36     3.32          4.14
VDD_AON  TopMetal1  1691.72, 45.36    1.29          1.61
VDD_AON  TopMetal1  2391.72, 45.36    0.80          1.00
VDD_HDR  TopMetal1  691.72, 423.36    25.94         32.42
VDD_HDR  TopMetal1  2041.72, 423.36   53.32         66.66
VDD_HDR  TopMetal1  691.72, 1270.08   29.72         37.15
VDD_HDR  TopMetal1  2041.72, 1270.08  49.88         62.36
VSS      TopMetal1  666.72, 423.36    25.57         31.96
VSS      TopMetal1  2016.72, 423.36   56.34         70.42
VSS      TopMetal1  666.72, 1270.08   34.11         42.63
VSS      TopMetal1  2016.72, 1270.08  49.64         62.05
=======  =========  ================  ============  ===========

A tap's current is the sum of the currents in the current file's segments
that cross the edge of a square as wide as the tap's pin around its centre.
The four taps of each rail add up to its current above within 1%, or the
script stops.

Worst drop
==========

=======  =================================================================  ================  ======  =====================================================================================================
rail     supply pin of                                                      x, y (um)         layer   where
=======  =================================================================  ================  ======  =====================================================================================================
VDD_AON  ``input84746``                                                     7.65, 64.09       Metal1  always-on strip
VDD_HDR  ``u_core.u_line_buffer.g_slot[3].g_half[1].u_sram.u_macro_83513``  1138.69, 1160.34  Metal1  switched region, in the channel between SRAMs ``u_line_buffer.g_slot[3].g_half[0]`` and ``g_half[1]``
VSS      ``u_core.u_line_buffer.read_data[385]$_DFF_P_``                    1395.78, 1111.02  Metal1  switched region, in the channel between SRAMs ``u_line_buffer.g_slot[4].g_half[0]`` and ``g_half[1]``
=======  =================================================================  ================  ======  =====================================================================================================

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

   VDD_AON: 14,583 pins in bins of 7.56 um, worst 2.63 mV. Its height is
   drawn at 4 times the scale of its width, so that the strip can be read.

.. figure:: ir_drop_VDD_HDR.png
   :alt: static drop map of VDD_HDR

   VDD_HDR: 238,416 pins in bins of 7.56 um, worst 12.30 mV.

.. figure:: ir_drop_VSS.png
   :alt: static drop map of VSS

   VSS: 252,979 pins in bins of 7.56 um, worst 15.64 mV.

Current density
===============

The project's supply check covers the current density of the grid.
``make handoff`` writes its report (``supply.rpt``) into the hand-off's
``ir`` folder, beside a copy of this summary.
