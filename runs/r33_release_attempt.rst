============================================================
r33: first make signoff of the grade (six endpoints short)
============================================================

``make signoff`` from a clean clone of commit 222d634 with an empty HOME,
on the grid of run r28 (TopMetal1 17 um, Metal5 6 um beside the tiers),
took 52 minutes: 7 for the flow, 22 for sign-off, the rest for the
project's checks and the hand-off views.

::

    FAIL  slack        61 of 63 items passed, 314 s
      fail setup/hdr_on/slow_1p08V_125C: -0.26375 ns, u_core.u_window.u_row_control.line_clock[14]$_DFF_PN1_/Q
           to u_core.u_tensor.above[2]$_DFF_P_/D; 6 of 25913 endpoints miss, by 0.8024 ns in all
    ERROR record       0 of 1 items passed
      error run: runs/signoff.csv has no row for teignmouth_hdr_165: run once with --record, and commit it
    SIGNOFF FAIL teignmouth_hdr_165 (not signed off): 27 passed; failed: slack, record; open: mutants

Every other check passed: DRC and LVS clean (main rules), ir at 1.303% on
the worst rail against 1.6%, power 198.86 mW, equivalence, gate-level
simulation, crossings, clocks, electrical and the goals (latency 3408,
2.0 pixels a clock, die 4,588,545 um2). The project's netlist checks and
boundary check passed. The supply check failed on its listed Metal1 rows,
and the IR summary on the VSS share (1.629% at 1.25 times against 1.49%;
VDD_HDR 1.284% against 1.39%), which also stopped the hand-off before its
manifest.

Cause
=====

The failing paths were fine before the ECO: its extraction of the routed
layout read setup +0.091 ns. The ECO's repair of slew and capacitance put
397 buffers in, its setup repair was taken back (``RSZ-9930``, worse when
timed in full), and its hold repair, now on the fast corner's own
capacitance, added 693 buffers. Among the buffers one ``sg13g2_buf_2``
drove 0.41 pF of the tensor store's read select across the tensor tier,
with 1.06 ns of slew::

    1  407.9835    1.0613    0.6965    5.6115 v load_slew109653/X (sg13g2_buf_2)
    4   45.7469    0.1680    0.8981    6.5096 v load_slew109654/X (sg13g2_buf_2)

The ECO's own report, on estimates for the nets it touched, gave +0.013 ns.

Fix
===

A second ECO round reads the first round's routed result with parasitics
extracted again as sign-off extracts them (commit 90578e1). Tried on this
layout it read the six endpoints at -0.264 ns, as sign-off did, resized
and buffered 47 cells, routed 166 nets again, and sign-off's slack check
then passed with setup +0.096 ns and hold +0.075 ns. The hand-off now
reports the IR summary's share check without stopping, and make signoff
lists it as failed. The record is made with ``--record`` on the release
layout.
