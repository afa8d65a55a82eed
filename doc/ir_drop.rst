..
   Written by scripts/ir_maps.py (make ir-maps) from the static IR files of
   sign-off run run r48. Rerun it rather than edit this file.

==============
Static IR drop
==============

teignmouth_hdr takes two supplies and a ground. VDD_HDR feeds the switched
region and VDD_AON the always-on strip along the south edge, and VSS returns
the current of both. Each net enters at four taps on TopMetal1. The figures
and maps below are read from the static IR files of sign-off run run r48, on
the layout DEF whose checksum begins cd828c0f. The run was made with pix_clk
at 6.06 ns, as design.json sets it. The analysis loads every cell with its
power in the workload run (196 mW on the run test=workload, mode hdr_on,
corner typ_1p20V_25C) and holds each tap at its ideal voltage. Sign-off's IR
check passed in that run.

Drop and current
================

=======  ============  ===========  ===============  ==============  ==============  =======
rail     current (mA)  x 1.25 (mA)  worst drop (mV)  x 1.25 (mV)     mean drop (mV)  pins
=======  ============  ===========  ===============  ==============  ==============  =======
VDD_AON  3.64          4.55         3.43 (0.286%)    4.29 (0.358%)   0.70            14,318
VDD_HDR  160           200          10.77 (0.898%)   13.47 (1.122%)  5.92            241,500
VSS      163           204          12.17 (1.014%)   15.21 (1.268%)  7.20            255,798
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
VDD_HDR  1.122               0.606            1.39               pass
VSS      1.268               0.505            1.49               pass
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
VDD_AON  TopMetal1  341.72, 45.36     1.27          1.58         17.00           0.09 (0.6%)
VDD_AON  TopMetal1  991.72, 45.36     0.90          1.13         17.00           0.07 (0.4%)
VDD_AON  TopMetal1  1691.72, 45.36    0.71          0.89         17.00           0.05 (0.3%)
VDD_AON  TopMetal1  2391.72, 45.36    0.76          0.95         17.00           0.06 (0.4%)
VDD_HDR  TopMetal1  691.72, 423.36    23.06         28.82        17.00           1.70 (11.3%)
VDD_HDR  TopMetal1  2041.72, 423.36   55.15         68.93        17.00           4.05 (27.0%)
VDD_HDR  TopMetal1  691.72, 1270.08   30.64         38.30        17.00           2.25 (15.0%)
VDD_HDR  TopMetal1  2041.72, 1270.08  50.80         63.51        17.00           3.74 (24.9%)
VSS      TopMetal1  666.72, 423.36    25.46         31.82        17.00           1.87 (12.5%)
VSS      TopMetal1  2016.72, 423.36   57.01         71.27        17.00           4.19 (27.9%)
VSS      TopMetal1  666.72, 1270.08   30.60         38.25        17.00           2.25 (15.0%)
VSS      TopMetal1  2016.72, 1270.08  50.23         62.78        17.00           3.69 (24.6%)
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

=======  =================================================================  ================  ======  =====================================================================================================
rail     supply pin of                                                      x, y (um)         layer   where
=======  =================================================================  ================  ======  =====================================================================================================
VDD_AON  ``u_aon.u_pkt_decoder._133_``                                      9.67, 49.42       Metal1  always-on strip
VDD_HDR  ``u_core.u_line_buffer.g_slot[4].g_half[0].u_sram.u_macro_75766``  1388.99, 1221.06  Metal1  switched region, in the channel between SRAMs ``u_line_buffer.g_slot[4].g_half[0]`` and ``g_half[1]``
VSS      ``u_core.u_input_stage.packed_word[5]$_DFF_P_``                    1435.62, 1270.38  Metal1  switched region, in the channel between SRAMs ``u_line_buffer.g_slot[4].g_half[0]`` and ``g_half[1]``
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

   VDD_AON: 14,318 pins in bins of 7.56 um, worst 3.43 mV. Its height is
   drawn at 4 times the scale of its width, so that the strip can be read.

.. figure:: ir_drop_VDD_HDR.png
   :alt: static drop map of VDD_HDR

   VDD_HDR: 241,500 pins in bins of 7.56 um, worst 10.77 mV.

.. figure:: ir_drop_VSS.png
   :alt: static drop map of VSS

   VSS: 255,798 pins in bins of 7.56 um, worst 12.17 mV.

Current density
===============

The project's supply check covers the current density of the grid.
``make handoff`` writes its report (``supply.rpt``) into the hand-off's
``ir`` folder, beside a copy of this summary.
