==============================================
r01: first placement and clock tree (baseline)
==============================================

The first full-size placement of teignmouth_hdr (98,152 cells after
synthesis, twenty SRAMs) on a die of 2709.60 x 1693.44 um, with a first
clock tree and hold repair behind it. Flow as committed in 46b5dbe, RTL at
64e5d8f. The constraints then left scan_en free in hdr_on, and the flow
read hdr_on.sdc.

Results
=======

============================== ============= ==============
figure                         placement     clock tree
============================== ============= ==============
setup WNS, slow                +0.443 ns     -0.395 ns
setup TNS, slow                0             -7.26 ns
setup WNS, fast                +2.191 ns     +2.071 ns
hold WNS, slow / fast          (ideal)       +0.141 / +0.100 ns
design area                    3,103,162 um2 3,149,597 um2
utilization                    69%           70%
tree skew (builder)                          219.6 ps
============================== ============= ==============

Utilization was 62% at synthesis and 69% once scan flops and repair were
in. The failing ends after the tree, from the clock stage's report by unit:

::

   (ports) -> u_core.u_line_buffer       -0.395     35
   (ports) -> u_core.u_window            -0.179     33
   u_aon.u_config -> u_core.u_window     -0.106      2

The worst path ran from scan_en to the SCE pin of a line-buffer read
register. Repair had left scan enable, and the switched reset, as chains of
about 35 buffers (some 5.2 ns) across the die, with up to 15 stages from
the input gate to one regression register.

The density map below (10 um bins, SRAMs grey, blue empty to red full)
comes from a rerun of the same commits, which gave the same 98,152 cells
and +0.444 ns at placement. The array region in the east runs yellow to
red, while the south-east corner below the middle band, which review
finding DR-9 gave to the array, stays partly empty. Cell density by region
of the first floorplan:

=========================== =======
region                      density
=========================== =======
always-on strip             0.26
array region                0.57
middle band                 0.64
SRAM tiers and channels     0.47
=========================== =======

.. image:: r01_place_density.png

The rerun, on 4 threads in place of 8, gave +0.339 ns after the tree with
164 ps of skew, so the tree stage's result moves from run to run by more
than the margin; the figures in the table are those of the first run.

Diagnosis and fix
=================

- Scan enable is held at 0 in the functional modes (it never switches in
  function), and the flow's own constraints leave it free so that the shift
  paths keep their hold repair.
- Scan enable and the resets get balanced trees (r02).

Unchecked
=========

No global route was run, so channel overflow was not known.
