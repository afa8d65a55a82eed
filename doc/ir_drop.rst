..
   Written by scripts/ir_maps.py (make ir-maps) from the static IR files of
   sign-off run run r68 at commit 40ac594, final DEF eac82ea3. Rerun it
   rather than edit this file.

==============
Static IR drop
==============

teignmouth_hdr takes two supplies and a ground. VDD_HDR feeds the switched
region and VDD_AON the always-on strip along the south edge, and VSS returns
the current of both. Each net enters at four taps on TopMetal1. The figures
and maps below are read from the static IR files of sign-off run run r68 at
commit 40ac594, final DEF eac82ea3, on the layout DEF whose checksum begins
eac82ea3. The run was made with pix_clk at 6.06 ns, as design.json sets it.
The analysis loads every cell with its power in the workload run (194.7 mW
on the run test=workload, mode hdr_on, corner typ_1p20V_25C) and holds each
tap at its ideal voltage. Sign-off's IR check passed in that run.

Drop and current
================

=======  ============  ===========  ===============  ==============  ==============  =======
rail     current (mA)  x 1.25 (mA)  worst drop (mV)  x 1.25 (mV)     mean drop (mV)  pins
=======  ============  ===========  ===============  ==============  ==============  =======
VDD_AON  3.67          4.58         2.90 (0.242%)    3.62 (0.302%)   0.63            14,262
VDD_HDR  158           198          11.16 (0.930%)   13.96 (1.163%)  5.73            241,220
VSS      162           203          10.81 (0.901%)   13.52 (1.126%)  6.99            255,462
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
VDD_HDR  1.163               0.606            1.39               pass
VSS      1.126               0.505            1.49               pass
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
VDD_AON  TopMetal1  341.72, 45.36     1.24          1.56         17.00           0.09 (0.6%)
VDD_AON  TopMetal1  991.72, 45.36     0.95          1.19         17.00           0.07 (0.5%)
VDD_AON  TopMetal1  1691.72, 45.36    0.63          0.78         17.00           0.05 (0.3%)
VDD_AON  TopMetal1  2391.72, 45.36    0.84          1.05         17.00           0.06 (0.4%)
VDD_HDR  TopMetal1  691.72, 423.36    23.42         29.27        17.00           1.72 (11.5%)
VDD_HDR  TopMetal1  2041.72, 423.36   53.78         67.23        17.00           3.95 (26.4%)
VDD_HDR  TopMetal1  691.72, 1270.08   30.07         37.59        17.00           2.21 (14.7%)
VDD_HDR  TopMetal1  2041.72, 1270.08  51.30         64.12        17.00           3.77 (25.1%)
VSS      TopMetal1  666.72, 423.36    24.19         30.24        17.00           1.78 (11.9%)
VSS      TopMetal1  2016.72, 423.36   55.86         69.82        17.00           4.11 (27.4%)
VSS      TopMetal1  666.72, 1270.08   31.53         39.42        17.00           2.32 (15.5%)
VSS      TopMetal1  2016.72, 1270.08  50.66         63.32        17.00           3.72 (24.8%)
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

=======  ============================  ================  ======  =====================================================================================================
rail     supply pin of                 x, y (um)         layer   where
=======  ============================  ================  ======  =====================================================================================================
VDD_AON  ``u_aon.u_frame_ctrl._065_``  7.46, 41.91       Metal1  always-on strip
VDD_HDR  ``load_slew97518``            1121.35, 1221.22  Metal1  switched region, in the channel between SRAMs ``u_line_buffer.g_slot[3].g_half[0]`` and ``g_half[1]``
VSS      ``load_slew96592``            1125.96, 1209.22  Metal1  switched region, in the channel between SRAMs ``u_line_buffer.g_slot[3].g_half[0]`` and ``g_half[1]``
=======  ============================  ================  ======  =====================================================================================================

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

   VDD_AON: 14,262 pins in bins of 7.56 um, worst 2.90 mV. Its height is
   drawn at 4 times the scale of its width, so that the strip can be read.

.. figure:: ir_drop_VDD_HDR.png
   :alt: static drop map of VDD_HDR

   VDD_HDR: 241,220 pins in bins of 7.56 um, worst 11.16 mV.

.. figure:: ir_drop_VSS.png
   :alt: static drop map of VSS

   VSS: 255,462 pins in bins of 7.56 um, worst 10.81 mV.

Current density
===============

The project's supply check covers the current density of the grid.
``make handoff`` writes its report (``supply.rpt``) into the hand-off's
``ir`` folder, beside a copy of this summary.
