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
  and the router's extraction takes them from there. Sign-off sets the
  kit's values. With those, the mean spread fell from 69 to 50 ps and the
  largest from 348 to 181 ps.
- Capacitance. With the vias mended, the router's SPEF and sign-off's
  have the same resistance (median ratio 0.995 over 40,171 nets) but the
  router's extractor gives long wires less capacitance: on the clock trunk
  and data nets of the worst remaining path, 5 to 8% less (0.140 against
  0.147 pF on the root buffer's net, 0.183 against 0.198 pF on a repair
  buffer's net). Sign-off extracts with the open extractor from the same
  rules file, and the router's own extractor is another program, so no
  setting of the router's makes them equal. Extraction without the
  timer's hand-over and with the router's sign-off aim turned off gave
  the same figures (50 and 52 ps mean).

Fix
===

The flow's ECO, where the last repairs are made on the routed layout, now
reads parasitics extracted from the routed DEF by the open extractor with
the kit's via resistances, as sign-off makes them (``flow/teignmouth_hdr/
extract.tcl``, ``make`` runs it between detailed routing and the ECO).
Placement, the clock tree and global routing keep the router's estimates,
whose margins (0.2 and 0.1 ns) stay as they are. ``make correlation``
repeats this comparison on any final layout and a sign-off run of it, with
the open extractor's SPEF as its own column.

After
=====

The comparison on the layout of the first closure run with the fix is in
run r31.
