=====================================================
r30: the flow's extraction against sign-off's (setup)
=====================================================

Release 1.1's ECO read its comparator path 0.43 ns better in the router's
extraction than sign-off did. At 6.06 ns there is no room for that, so we
compared the two on the layout of run r29 (commit 48504bb): the 200 worst
setup endpoints of sign-off's hdr_on mode at the slow corner, against the
slack that the flow's timer gives the same endpoints on the same final
database with the hdr_on constraints (``scripts/correlation.tcl``,
``scripts/correlation.py``).

Before
======

::

    correlation: 200 worst setup endpoints of hdr_on slow_1p08V_125C, flow less sign-off (ns)
    extraction        mean  median     min     max  over  largest
    flow            +0.069  +0.079  -0.060  +0.348   132  +0.348 u_core.u_window.newest[109]$_DFF_P_/D
    vias            +0.050  +0.047  -0.032  +0.181    97  +0.181 u_core.u_window.oldest[127]$_DFF_P_/D
    signoff_spef    -0.000  -0.001  -0.010  +0.005     0  -0.010 u_aon.u_frame_ctrl.bypass_frame$_DFFE_PN0P_/D

The flow read 132 of the 200 endpoints more than 50 ps better than
sign-off, 69 ps on average and up to 0.348 ns.

Cause
=====

- The timers agree. Read into the flow's timer, sign-off's own SPEF gives
  sign-off's slack within 10 ps on every endpoint. The spread is in the
  parasitics alone.
- Via resistance. The platform's RC settings give each via a tenth of the
  kit's resistance (2 ohm a cut on Via1 to Via4 against the LEF's 20 ohm),
  and the router's estimates and extraction take them from there. Sign-off
  sets the kit's values. With those, the mean spread fell from 69 to 50 ps
  and the largest from 348 to 181 ps.
- Corner capacitance. Sign-off extracts once with the open extractor and
  writes each corner's SPEF with its capacitance unit scaled: 1.12 pF at
  the slow corner and 0.88 pF at the fast one (the ``*C_UNIT`` line of
  ``parasitics/slow_1p08V_125C.spef``). The flow timed both corners on
  nominal capacitance. On the worst remaining path the clock trunk's net
  read 0.140 pF in the flow against 0.147 pF at sign-off. Resistance was
  the same in both (median ratio 0.995 over 40,171 nets). A first reading
  put the remaining 50 ps on the router's own extractor; the open
  extractor's SPEF at nominal capacitance was then as far off (+115 ps on
  the run r32 layout below), and with the unit scaled it equals sign-off's
  file byte for byte.

Fix
===

- The flow's settings give vias the kit's resistance per cut, in the
  router's estimates and extraction (commit eddc977).
- The ECO, where the last repairs are made on the routed layout, reads
  parasitics extracted from the routed DEF by the open extractor with the
  kit's via resistances, written for each corner with sign-off's
  capacitance scale (``flow/teignmouth_hdr/extract.tcl``, which ``make``
  runs between detailed routing and the ECO).
- Placement and global routing keep 0.3 and 0.2 ns of setup in hand
  (0.2 and 0.1 ns before), for the router's estimates, which stay nominal.
- ``make correlation`` repeats this comparison on any final layout and a
  sign-off run of it.

After
=====

On the layout of run r32 (commit eddc977, sign-off setup +0.268 ns), the
same comparison with the flow's settings of that commit::

    correlation: 200 worst setup endpoints of hdr_on slow_1p08V_125C, flow less sign-off (ns)
    extraction        mean  median     min     max  over  largest
    router          +0.024  +0.022  -0.035  +0.263    22  +0.263 u_core.u_tensor.above[23]$_DFF_P_/D
    open_nominal    +0.115  +0.114  +0.067  +0.262   200  +0.262 u_core.u_tensor.above[28]$_DFF_P_/D
    open_scaled     -0.003  -0.003  -0.047  -0.000     0  -0.047 u_core.u_solver.scaled_root_5[24]$_DFF_P_/D
    signoff         -0.003  -0.003  -0.047  -0.000     0  -0.047 u_core.u_solver.scaled_root_5[24]$_DFF_P_/D

The router's own reading is now 24 ps optimistic on average, with 22 of
the 200 endpoints over 50 ps (largest 0.263 ns, a tensor-store read
register). The open extractor's SPEF with sign-off's scale gives sign-off's
slack within 47 ps on every endpoint, and that is what the ECO repairs on.

============================  =======  ========  ==========
flow's reading                mean     largest   over 50 ps
============================  =======  ========  ==========
router, platform vias (r29)   +0.069   +0.348    132
router, kit vias (r29)        +0.050   +0.181    97
router, kit vias (r32)        +0.024   +0.263    22
ECO's extraction (r32)        -0.003   -0.047    0
============================  =======  ========  ==========
