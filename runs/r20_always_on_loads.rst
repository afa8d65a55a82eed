===========================================================
r20: always-on loads kept off the switched scan enable tree
===========================================================

The power intent check, which reads the hand-off UPF with the domain
netlist in the router's UPF reader, found one crossing on the r16 layout
that the synthesized netlist does not have:

::

    fanout90827                   sg13g2_buf_4  VDD_HDR  (831.36, 136.08)
      X -> net90820 -> clkbuf_leaf_24_u_aon__0210_/A    VDD_AON
    clkbuf_leaf_24_u_aon__0210_   sg13g2_inv_4  VDD_AON  (821.28, 79.38)
      Y -> u_aon._0495_/A (VDD_AON) and seven switched SCE pins

u_aon._0210_ is the switched side of scan enable, the output of its input
gate, with 11,112 loads. The place stage builds a balanced tree on it.
One load is always-on: the inverter pair u_aon._0495_ and _0496_, which
drives the test enables of the three switched clock gates. The tree builder
hung it under a leaf, and the leaf sat in the always-on strip. Once repair
put a switched buffer (fanout90827) above that leaf, an always-on inverter
took its input from the switched rail, which floats while VDD_HDR is off.
The domain rules of the flow assign an added cell once and keep it, so the
leaf stayed always-on.

The fix is in the tree step. A tree on a net that feeds the switched
domain now leaves its always-on loads on the root net, driven by the input
gate itself, and builds the tree over the switched loads alone. The place
log shows the one load kept:

::

    trees: u_aon._0210_, 0 old buffers out, 11112 loads under 1649 buffers,
        depth 0 to 6, fanout at most 8, 1 loads kept on the root

The run was the flow from synthesis on commit 067a15d (8 threads, 5 minutes
40 seconds to GDS), then ``make signoff`` in that build (30 minutes 43
seconds). Sign-off ended ``SIGNOFF OPEN`` with the mutant score as the only
open item and 29 checks passing. The record check passed against the
figures of r19 within its tolerance, and runs/signoff.csv now holds those
of r20 (commit 7ae22dd).

======================================== ============================= =============================
figure                                   r19 (r16 layout)              r20
======================================== ============================= =============================
crossings outside clamps and gates       1 (net90820)                  0
switched cells in the domain netlist     112,837                       111,508
setup, slow corner (ns)                  +0.308                        +0.338
hold, fast corner (ns)                   +0.054                        +0.032
worst hold endpoint, fast                u_core.u_solver.gamma_1[3]/D  u_core.u_solver.gamma_1[1]/D
cell area (um2)                          1,739,756                     1,724,326
power at the workload (mW)               182.41                        180.49
static drop, worst rail                  1.240% (VSS)                  1.233% (VSS)
router violations                        0                             0
======================================== ============================= =============================

The worst hold path starts at a configuration register in the always-on
strip (u_aon.u_config.kernel_scale) and ends in the solver. It loses 22 ps
to the changed placement and keeps 32 ps. The project's metal fill bound
(7 ps at most on fast hold, run r14) was not rerun on this layout.

The supply check failed as before on the Metal1 rows of sign-off's current
files (the ``tool:`` row), with the rail bound passing: followpins 47.0%,
cell pins 32.7%, straps 37.5% and vias 15.3% at the workload's power.
