=====================================
r24: dry runs of functional ECO 1
=====================================

Functional ECO 1 gives a fully flagged pixel its quad's value. We ran its
stages (``make eco1-final``, 8 threads) on the routed database of release
1.0 (DEF checksum d8f16042) in the working copy, with the scripts of
commits 37b7afa to dfc4cb8, and sign-off on the first result. The bench
patch was not in yet, so the bench, coverage, mutant and gate-level
results of that sign-off run are the frozen bench's, which expects the old
rule, and are not used.

Netlist patch
=============

Synthesis of the patched RTL with the frozen script took 15 seconds. The
patch generator found the cones to copy::

    eco_patch: 4 added registers: u_core.u_regression.quad_saturated_1$_DFF_P_ u_core.u_regression.quad_saturated_2$_DFF_P_ u_core.u_window.quad_saturated_middle$_DFF_P_ u_core.u_window.quad_saturated_newest$_DFF_P_
    eco_patch: 40 registers with a new data cone, such as u_core.u_regression.g_row[2].g_column[2].g_used.sample_3[0]$_DFF_P_
    eco_patch: 119 gates copied, 123 new nets, 82 gates of the layout read by them

A first version copied every cone down to the registers and gave 334
gates, 125 of them synthesis buffers. Passing through buffers and reading
any net of the layout whose structure the frozen netlist already has cut
that to 119. The 60 a221oi gates are the new comparators of the quad's
samples against SAT_LEVEL, which the frozen netlist has only merged into
the flags.

Placement and timing
====================

The first layout placed each new cell at the mean place of its neighbours
and joined the new loads to the driver's own net. Its routed slow setup
was -5.628 ns on the comparator chain into quad_saturated_newest, whose
gates stood up to 260 um apart, and the new loads on sat_level_copy's
first net slowed that register's output to 1.471 ns, which took the
frozen flag paths to -0.212 ns. Two changes fixed both:

- the new cells are placed quadratically among the locked cells, with the
  new nets pulling them together;
- each input of a new cell takes its net from the nearest buffer of that
  net's tree (173 inputs moved).

The flow's routed slow setup then read +0.362 ns and fast hold +0.096 ns.

Sign-off of that layout
=======================

Sign-off (``build/so_eco1_r1``, 22.5 minutes) passed the layout checks but
two, both on the new flops' clocks::

    fail slew/hdr_on/typ_1p20V_25C: 158.61 ps (at most 150), u_core.u_window.quad_saturated_newest$_DFF_P_/CLK; 8 of 11650 pins over
    fail fanout/hdr_on/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_214_u_core_u_regression__000001_/Y 9 (at most 8)

Both window flops had been put on one leaf, and a regression flop on a
leaf that already drove eight sinks. Its other figures were setup +0.314
ns and hold +0.0326 ns, 180.7 mW. Three more layouts, each judged by
sign-off's timing, led to the rule of run r25:

- The least loaded leaf alone took 18 ps of fast hold from the path
  middle[124] to sample_1[19], which that leaf also clocks.
- The leaf with the most hold slack at its sinks kept the flow's fast hold
  at 0.101 ns, as in release 1.0, but sign-off read the comparator chain
  into quad_saturated_newest at -0.051 ns of slow setup, 0.43 ns below the
  router's extraction, because the flop stood far off on that leaf.
- Taking each new input only from a buffer with room below the fanout limit
  left the chain at -0.600 ns in the repair's own view, and the repair
  added 134 buffers, so that was dropped.

Each added flop is now placed on its data first and then joins the
nearest leaf of its centre sample register that has 0.15 ns of hold slack
at its sinks and fewer than eight sinks, one new flop to a leaf, and is
drawn to it in placement. Sign-off's timing of that layout gave slow setup
+0.195 ns and fast hold +0.0326 ns, with the clock and electrical checks
passing.

The frozen check
================

The first sign-off's frozen check, with no exceptions listed, printed::

    FAIL  frozen       4 of 6 items passed, 138 s
            fail placement: 1 changes: load_slew90116 (removed)
            fail clock_tree: 4 changes: u_core.u_regression.quad_saturated_1$_DFF_P_ (added), u_core.u_regression.quad_saturated_2$_DFF_P_ (added), u_core.u_window.quad_saturated_middle$_DFF_P_ (added), u_core.u_window.quad_saturated_newest$_DFF_P_ (added)

load_slew90116 was the repair buffer between bit 2 of the centre sample_2
and sample_3 of pixel 0, and drives nothing once sample_3 takes its
multiplexer. The four flops and the buffer stand under ``except`` in
``signoff/teignmouth_hdr_eco1.toml`` with that reason. The same run gave
the ECO's size, from which its goals are set with some room:

=============== ========= =====
figure          dry run   goal
=============== ========= =====
cells_added     157       175
cells_removed   1         10
cells_resized   0
cells_moved     0
nets_rerouted   467       525
=============== ========= =====

The 157 added cells are the 119 copied gates, the 4 flops and 34 buffers
that the repair step put on 30 nets where the new loads broke the fanout
or slew limit. The layout of run r25 has the same counts but 469 nets
rerouted.
