=========================================
r09: setup closure, SRAM slews and the ECO
=========================================

The r07e sign-off run missed setup by 0.410 ns at the slow corner (77
ends in hdr_on, 40 in hdr_off), worst from the row control's
``rows_left`` and ``pass_phase`` through the pass decode into the tensor
unit, and five SRAM input slews were over the macro's limits. The
register-level comparison with the RTL also failed on 364 registers of
the regression lanes. We took these in four steps, each on a full layout
from synthesis to the ECO.

RTL
===

- The regression lanes' per-tap flags and weights are now registers of
  a generate block each. Read as unpacked arrays of one bit, their
  columns came out reversed in the comparison (commit 6815f56).
- The solver stores only the product bits that it reads, 34:4 and 44:4,
  which removes 24 registers without a partner (ee03747).
- The row control registers its decoded pass flags, loaded with the pass
  registers, and the window takes its copies of the ratio, saturation and
  noise settings one clock later. This takes the decode off the path
  that missed (4dfe180).
- The pair select of the window is held in a register (bcfc6f8).

Flow
====

- Repair and reports now aim at the sign-off command's reading of the
  timing, tables on extracted wires without crosstalk. The router's
  default aim adds crosstalk and a late derate, and read placement 2.4 ns
  short, so repair spent area on paths that sign-off passes.
- Placement keeps 0.2 ns of setup in hand and global route 0.1 ns.
- Every SRAM input on a net that reaches more than one SRAM gets a buffer
  beside its pin at placement (2,320 buffers). The tensor store's write
  data nets run 1.5 mm to four or five SRAMs, and the slew at the far
  pins was over the limit at every corner.
- The ECO's hold repair is held to the ends under its 0.1 ns margin. By
  default it also padded ends that met it: on the e032dcb layout it put
  1,328 buffers on 41 ends, 3,273 nets were routed again, and setup fell
  from +0.312 to -0.028 ns (``u_input_stage.offset[14]`` to
  ``linear_pair[15]``, where a NAND2 on a rerouted net took 0.86 ns).

Results
=======

Figures from the flow's own reports (router extraction), and from the
sign-off command's slack and electrical checks where named.

=============================== ============ ============ ============ ============
figure                          r07e         4bf5280      e032dcb      541432c
=============================== ============ ============ ============ ============
setup WNS slow, route (ns)                   +0.214       +0.312       +0.312
setup WNS slow, ECO (ns)        -0.301       +0.189       -0.028       +0.313     
hold WNS fast, ECO (ns)                                   +0.115       +0.100    
ECO hold buffers                             not kept     1,328        42           
sign-off setup, slow (ns)       -0.410       +0.120       not run      +0.293    
sign-off hold (ns)              +0.024       +0.014       not run      +0.043   
SRAM input slews over limit     5 to 7       5            not run      0         
router violations               0            0            0            0
=============================== ============ ============ ============ ============

The whole sign-off run on the 541432c layout (``signoff run
signoff/teignmouth_hdr.toml -j 8``, 33 minutes) passed slack, electrical
and the register-level comparison with the RTL, so their rows left
``signoff/pending``. It failed only where those rows still stood, and on
the run record, whose setup figure came from r07e. Open are static drop
(VDD_HDR 2.66%, 31.9 mV, and VSS 2.83%, 34.0 mV, against 1.6%) and the
mutant score (24 of 30)::

   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   nothing fails under the pending row teignmouth_hdr:electrical
   FAIL  slack        nothing fails under the pending row teignmouth_hdr:slack
   FAIL  rtl          nothing fails under the pending row teignmouth_hdr:rtl
   OPEN  ir           drop/VDD_HDR: 2.6587 % (at most 1.6)
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.29276 hold_slack_ns=0.042545 power_mw=179.69

Not run on this layout: the project's supply current check, whose last
figure (Metal1 rails up to 147% of the LEF limit) is from r07b.
