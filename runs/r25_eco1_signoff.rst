==========================================
r25: sign-off of functional ECO 1
==========================================

We ran the ECO's steps (``make eco1-final``) and the whole sign-off of its
configuration with ``--record`` in a clean checkout of commit 569f61d whose
frozen build folder was release 1.0's (DEF checksum d8f16042), on 15
cores, 22.5 minutes. The verdict::

    SIGNOFF OPEN teignmouth_hdr_eco1 (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

The lock check has nothing to compare outside the working folder, and
``record`` wrote the run's 16 main figures to ``runs/signoff.csv``, which
later runs are held to. The mutant score is the frozen logic's (24 of 30,
control 17 of 20), with the same six survivors as release 1.0. The one
mutant that the ECO's draw moved into the new saturation logic is caught.

The frozen check
================

::

    PASS  frozen       7 of 7 items passed, 520 s
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 4 changes

Ports, pins, pin order, outline, placement and clock tree are release
1.0's, but for the four added flops on the clock tree and the one removed
repair buffer, each listed with its reason.

Before and after
================

Release 1.0 is run r22 (the same figures as r21). The project's own
scripts were run on r25's output for the drop, current density, worst
paths and fill bound.

===================================  ==================  ==================
figure                               release 1.0 (r22)   release 1.1 (r25)
===================================  ==================  ==================
cells added, removed, resized                            157, 1, 0
cells moved                                              0
nets rerouted                                            469
placed cells (sign-off)              114,633             114,789
logic cells (sign-off)               94,688              95,488
cell area                            1,724,326 um2       1,726,358 um2
utilization                          69.42%              69.47%
wire length                          7.208 m             7.228 m
hdr_on setup, slow                   +0.338 ns           +0.195 ns
hdr_on hold, fast                    +0.0324 ns          +0.0326 ns
hdr_off hold, fast                   +0.0583 ns          +0.0580 ns
hdr_on setup, fast                   +2.146 ns           +2.146 ns
scan_shift setup, slow               +5.771 ns           +5.771 ns
scan_shift hold, fast                +0.032 ns           +0.033 ns
hold, fast, with the fill bound      +0.023 ns           +0.024 ns
pi_* setup / hold (worst)            +0.478 / +0.252 ns  +0.477 / +0.253 ns
po_* setup / hold (worst)            +2.684 / +0.118 ns  +2.685 / +0.117 ns
drop at 1.25 x workload, VDD_HDR     1.449%              1.452%
drop at 1.25 x workload, VSS         1.541%              1.545%
drop at 1.25 x workload, VDD_AON     0.248%              0.248%
followpins, cell pins (rail bound)   58.7%, 40.8%        58.8%, 40.8%
straps, vias (1.25 x)                46.9%, 19.2%        46.9%, 19.2%
power (workload, typical)            180.49 mW           180.68 mW
coverage, lines and branches         99.2%, 97.9%        99.2%, 97.9%
mutants, general and control         24 of 30, 17 of 20  24 of 30, 17 of 20
DRC, LVS, router violations          clean, clean, 0     clean, clean, 0
===================================  ==================  ==================

The new worst slow setup path is the ECO's own comparator chain::

    hdr_on      slow_1p08V_125C  setup  worst endpoint  +0.195 u_core.u_window.quad_saturated_newest$_DFF_P_/D (setup, from u_core.u_window.sat_level_copy[1]$_DFF_P_/Q)

It reads the sample's exposure against SAT_LEVEL through the buffer tree
of sat_level_copy, which the frozen layout built for the flags, and the
router's extraction puts it 0.43 ns better than sign-off does, so the
repair step's margin does not reach it. Every other worst endpoint is
release 1.0's, within 1 ps. The fast hold margin, the block's thinnest
figure, is 0.2 ps better than release 1.0's. The fill bound
(``make eco1-fill-bound``, own extraction with grounded fill) costs it
8.1 ps against 8.7 ps on release 1.0::

    fill bound hdr_on fast no fill  setup 2.0384 hold -0.0001
    fill bound hdr_on fast fill     setup 2.0222 hold -0.0082

Not checked or open
===================

- The mutant score (open, frozen logic) and the supply check's Metal1 rows
  (``tool:``), both in ``signoff/pending``.
- The new comparator path lowers the slow setup margin from 0.338 to
  0.195 ns.
- The netlist simulations, views and power intent checks on the ECO
  layout were run in the release run r26, not here.
