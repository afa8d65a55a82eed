============================================
r29: release 1.1's RTL at 6.06 ns (gap table)
============================================

Release 1.1's RTL, with ECO 1 merged and nothing else changed, was
synthesized, placed, clocked, routed and repaired with the grade's
constraints (pix_clk 6.06 ns, crossings and resets bounded at 6.06 ns) at
commit 48504bb on 8 threads, and sign-off's slack check was run on the
final layout (``signoff run signoff/teignmouth_hdr_165.toml --only slack``,
5 minutes). The flow took 5 minutes 38 seconds from the floorplan to GDS.
Synthesis gave 99,824 cells and 1,398,041 um2 of cell area, 62.2% of the
released core with the SRAMs.

Two faults of the first attempt were mended before this run. The floorplan
sized the die from the synthesized area, so the grade's larger synthesis
widened it to 2721.60 x 1701.00 um, off the supply taps and over the
outline goal; the die is now the released 2709.60 x 1693.44 um (commit
d82ea19). And the flow's constraints timed scan enable, an input on
pix_clk, into the pm_clk registers at the nearest pair of edges, since
6.06 ns no longer divides 40 ns: 19 endpoints read -3.5 ns at placement
and drew repair. That setup check is left to sign-off's scan_shift mode
(commit e3ec178).

Flow stages
===========

=========  ================  ================  ===========
stage      setup slow (ns)   TNS slow (ns)     hold fast
=========  ================  ================  ===========
place      -0.862            -21.81            -0.211
clock      -1.064            -37.28            +0.100
groute     -0.904            -58.66            +0.010
route      -0.660            -10.09            +0.029
eco        -1.172            -11.91            +0.082
=========  ================  ================  ===========

Global routing reported 6,929 tracks of overflow against the reserved
capacity, with 10 gcell edges short of real tracks.

Sign-off's reading
==================

::

    FAIL  slack        61 of 63 items passed, 304 s
      fail setup/hdr_on/slow_1p08V_125C: -1.3437 ns, u_aon.u_config.knee[14]$_DFFE_PN1P_/Q to
           u_core.u_input_stage.offset[11]$_DFF_P_/D; 20 of 25637 endpoints miss, by 14.71 ns in all
      fail setup/hdr_off/slow_1p08V_125C: -0.075842 ns, u_core.u_solver.a_5[3]$_DFF_P_/Q to
           u_core.u_solver.a_low_6[30]$_DFF_P_/D; 2 of 25481 endpoints miss, by 0.1327 ns in all
    figures: period_ns=6.06 setup_slack_ns=-1.3437 hold_slack_ns=0.058059

The failing endpoints grouped by unit and register (``scripts/gap_table.py``),
with the endpoints under +0.1 ns::

    gap_table: hdr_on slow_1p08V_125C, 26643 setup endpoints, 29 under +0.100 ns, total -14.33 ns
    unit                   register                                                          ends    worst  worst path starts at
    u_core.u_input_stage   offset[*]                                                           17   -1.344  u_aon.u_config.knee[14]$_DFFE_PN1P_/Q
    u_core.u_input_stage   slope[*]                                                             5   -0.138  u_aon.u_config.knee[25]$_DFFE_PN1P_/Q
    u_core.u_solver        a_low_6[*]                                                           4   -0.076  u_core.u_solver.a_5[3]$_DFF_P_/Q
    u_core.u_tensor        level[*]                                                             2   +0.040  u_core.u_tensor.quad_sum[14]$_DFF_P_/Q
    u_core.u_solver        c_high_6[*]                                                          1   +0.049  u_core.u_solver.c_5[13]$_DFF_P_/Q

========================  =====  ==========  =====================================================
group                     ends   worst (ns)  logic on the worst path
========================  =====  ==========  =====================================================
input stage offset        16     -1.344      knee register in the strip, input gate, compare with
                                             three knees, priority select of the knee, 12-bit
                                             subtract: about 40 cells, 6.2 ns of logic
input stage slope         2      -0.138      the same compares selecting the segment's slope
solver a_low_6 (hdr_off)  2      -0.076      20 x 10 product of the normalized a with the root
========================  =====  ==========  =====================================================

Release 1.1's own sign-off run (r26) gives the paths that the grade's
0.607 ns takes away: 208 endpoints of release 1.1 had less than +0.607 ns
(window entry +0.323 ns, lane product +0.338 ns, quad samples +0.341 ns,
solver products +0.384 ns and the divider +0.412 ns among them). In this
run repair brought all of those but the groups above to positive slack.
The window entry was still 0.300 ns short at detailed routing
(``route_paths_by_unit.rpt``) and passed only after the ECO's repair.

Fast hold is +0.058 ns. Every other slack item of the three modes passes.

What followed
=============

- The input stage's knee compare was rebuilt as three parallel
  differences whose signs select the segment (commit 2af5819).
- The window entry's exposure scale moved into the last sample-delay
  stage, which held no logic (same register count).
- The flow's extraction read sign-off's endpoints better than sign-off
  did, so the ECO's margins aimed short; run r30 finds the cause.
