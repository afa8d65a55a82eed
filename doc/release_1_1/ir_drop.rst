..
   Written by scripts/ir_maps.py (make ir-maps) from the static IR files of
   sign-off run r26 (make signoff on a clean clone of commit c8edde1). Rerun
   it rather than edit this file.

==============
Static IR drop
==============

teignmouth_hdr takes two supplies and a ground. VDD_HDR feeds the switched
region and VDD_AON the always-on strip along the south edge, and VSS returns
the current of both. Each net enters at four taps on TopMetal1. The figures
and maps below are read from the static IR files of sign-off run r26 (make
signoff on a clean clone of commit c8edde1), on the layout DEF whose
checksum begins cf54c3af. The analysis loads every cell with its power in
the workload run (180.7 mW on the run test=workload, mode hdr_on, corner
typ_1p20V_25C) and holds each tap at its ideal voltage. Sign-off's IR check
passed in that run.

Drop and current
================

=======  ============  ===========  ===============  ==============  ==============  =======
rail     current (mA)  x 1.25 (mA)  worst drop (mV)  x 1.25 (mV)     mean drop (mV)  pins
=======  ============  ===========  ===============  ==============  ==============  =======
VDD_AON  5.91          7.39         2.38 (0.198%)    2.97 (0.248%)   0.85            14,179
VDD_HDR  145           181          13.93 (1.161%)   17.42 (1.451%)  6.52            239,352
VSS      151           189          14.83 (1.236%)   18.54 (1.545%)  7.82            253,511
=======  ============  ===========  ===============  ==============  ==============  =======

The specification limits the static drop of each rail to 2% of 1.2 V at 1.25
times the peak workload's power. The grid is a resistor network fed at ideal
taps, so its drop is linear in the load current, and the columns at 1.25
times are the run's own figures multiplied by 1.25. Sign-off checks the same
limit at the workload's power, as 1.6% (19.2 mV). A rail's current is the
power that the analysis placed on it, to the three digits that the rail's
log gives, over 1.2 V.

Current per tap
===============

=======  =========  ================  ============  ===========
rail     layer      centre x, y (um)  current (mA)  x 1.25 (mA)
=======  =========  ================  ============  ===========
VDD_AON  TopMetal1  341.72, 45.36     0.31          0.39
VDD_AON  TopMetal1  991.72, 45.36     2.55          3.19
VDD_AON  TopMetal1  1691.72, 45.36    2.07          2.58
VDD_AON  TopMetal1  2391.72, 45.36    0.97          1.22
VDD_HDR  TopMetal1  691.72, 423.36    26.14         32.67
VDD_HDR  TopMetal1  2041.72, 423.36   45.51         56.89
VDD_HDR  TopMetal1  691.72, 1270.08   30.24         37.80
VDD_HDR  TopMetal1  2041.72, 1270.08  42.78         53.48
VSS      TopMetal1  666.72, 423.36    25.38         31.72
VSS      TopMetal1  2016.72, 423.36   47.77         59.71
VSS      TopMetal1  666.72, 1270.08   33.65         42.06
VSS      TopMetal1  2016.72, 1270.08  43.77         54.71
=======  =========  ================  ============  ===========

A tap's current is the sum of the currents in the current file's segments
that cross the edge of a square as wide as the tap's pin around its centre.
The four taps of each rail add up to its current above within 1%, or the
script stops.

Worst drop
==========

=======  ================================================  ================  ======  =====================================================================================================
rail     supply pin of                                     x, y (um)         layer   where
=======  ================================================  ================  ======  =====================================================================================================
VDD_AON  ``u_aon.u_config._1260_``                         1284.59, 34.35    Metal1  always-on strip
VDD_HDR  ``u_core.u_window.delayed_pair[11][77]$_DFF_P_``  1129.12, 1198.75  Metal1  switched region, in the channel between SRAMs ``u_line_buffer.g_slot[3].g_half[0]`` and ``g_half[1]``
VSS      ``sram_pin_buffer86656``                          1388.82, 1368.66  Metal1  switched region, in the channel between SRAMs ``u_line_buffer.g_slot[4].g_half[0]`` and ``g_half[1]``
=======  ================================================  ================  ======  =====================================================================================================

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

   VDD_AON: 14,179 pins in bins of 7.56 um, worst 2.38 mV. Its height is
   drawn at 4 times the scale of its width, so that the strip can be read.

.. figure:: ir_drop_VDD_HDR.png
   :alt: static drop map of VDD_HDR

   VDD_HDR: 239,352 pins in bins of 7.56 um, worst 13.93 mV.

.. figure:: ir_drop_VSS.png
   :alt: static drop map of VSS

   VSS: 253,511 pins in bins of 7.56 um, worst 14.83 mV.

Current density
===============

The project's supply check covers the current density of the grid.
``make handoff`` writes its report (``supply.rpt``) into the hand-off's
``ir`` folder, beside a copy of this summary.
