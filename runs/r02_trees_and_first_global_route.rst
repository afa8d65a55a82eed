===================================================
r02: balanced trees, SRAM lead and first global route
===================================================

Changes from r01:

- flow.sdc: hdr_on with scan_en set free again; scan_en paths to pix_clk
  registers get the six pix_clk periods of the 25 MHz test clock.
- The clock tree builder makes a balanced tree of at most eight loads a
  driver on scan enable (both sides of its input gate) and on each domain's
  reset, before repair.
- The SRAM clock pins lead the registers by 0.65 ns (the tree builder turns
  a pin latency into skew); leaves of eight; repair after the constraints
  are read again with the tree built; hold margin 0.1 ns.
- Extraction rules are read, so estimates foretell extraction.
- A global-route stage with the layer adjustments of 0.65 on Metal2, 0.5 on
  Metal3 and 0.15 above.

Trees, from place_trees.rpt:

=========================== ====== ======= ====== ========
net                         loads  buffers depth  fanout
=========================== ====== ======= ====== ========
scan enable, always-on      538    80      3      8 at most
scan enable, switched       11,021 1,823   6      8 at most
reset, always-on            513    77      3      8 at most
reset, switched             372    57      5      8 at most
=========================== ====== ======= ====== ========

Results
=======

================================ ============
figure                           value
================================ ============
setup WNS / TNS, slow, tree      +0.117 ns / 0
hold WNS slow / fast, tree       +0.145 / +0.100 ns
SRAM lead, slow / fast           0.62 to 0.64 / 0.26 to 0.35 ns
setup WNS / TNS, slow, global    -0.260 / -1.41 ns (solver, 8 ends)
overflow                         5,292 tracks on 3,270 gcell edges
================================ ============

Overflow by part of the floorplan (scripts/congestion.py):

::

   always-on strip      246   518
   channel mouths       114   257
   pin channels        1579  3984
   over SRAMs           201   222
   open rows            224   311

Diagnosis
=========

Three quarters of the overflow lay inside the pin channels, vertical, on
Metal2 and Metal4. The regular TopMetal1 pitch (4 um straps, 25 um apart
alternating nets) put two or three straps over each channel, and their via
stacks to every rail cut the channel's vertical capacity per 7.2 um gcell
column from 15 to 17 tracks to 7. This is review finding DR-10: the plan
has the straps stand over the strips, not the channels.

Fix
===

Straps over a channel are cut back to the tier's edges, and each channel
gets one 2.4 um strap per net down its middle (r03).
