=====================================
r07: whole sign-off runs on the layout
=====================================

The r06 layout was run through every group of the sign-off command
(``signoff run signoff/teignmouth_hdr.toml -j 8``, 8 cores, patience 3,
the kit's extra DRC rules off as for a release over 10,000 cells). Each
run took 19 to 20 minutes. Fixes went into the flow between runs.

First run
=========

Every check that the pending list had held open for want of a layout now
passed: structure, equivalence with the synthesized netlist, gate-level
simulation, placement, macros, grid, routing, antennas, power, LVS,
corners, parasitics, clocks, SDC and constraint coverage. What failed:

::

   crossings   reset/pix_rst_n: u_aon.u_power_ctrl.reset_release to
               u_core.u_bist.address[0]: stage 1 of 2 must feed one
               flip-flop of its own clock and nothing else (301 items)
   rtl         364 of 11496 registers' next states differ from the RTL
               (u_core.u_regression lane weights, flag_1, pass_3)
   slack       recovery/scan_shift: -9.95 ns, pm_rst_n to
               u_aon.u_pm_reset_sync.first_stage/RESET_B
   electrical  slew: SRAM A_BIST_DIN[7] 0.663 ns (at most 0.595) slow,
               0.537 (0.476) typical, 0.447 (0.380) fast
   exceptions  set_max_delay and set_false_path through the input gates
               match no path in any mode
   drc         NW.b1: 869 markers at the SRAM halos
   ir          VDD_HDR 3.09% (37.1 mV), VSS 3.16% (37.9 mV), worst in
               the line-buffer channels

Diagnosis and fixes:

- crossings: synthesis folds the reset synchronizer's test-mode mux into
  an AND of the second stage with the reset request, so the power
  control's release reaches every switched reset pin through logic. This
  needs the mux kept as a cell in the RTL; it stays open.
- scan_shift recovery: the bound on pm_clk into the reset synchronizers
  also caught pm_rst_n, which the tester drives 16 ns into the 40 ns
  shift period. The bound now names the switched reset's synchronizer
  alone.
- The SRAM input slews: the ECO keeps a quarter of each slew limit in hand.
- NW.b1: the n-wells of the channel cells and the SRAMs stood 1.5 to 1.8
  um apart across the 2 um halo; the halo is now 2.5 um.
- ir: the channels are fed by their 2.4 um straps from the mouth alone,
  and the regular straps had been cut back over 40 um of middle band at
  each mouth. The narrow straps now run into a gap between the regular
  straps, which stay whole outside the tier.

Second run
==========

drc passed with the main rules, the slews and the scan_shift recovery
were met, and ir fell to 2.70% on VDD_HDR (32.4 mV) and 2.85% on VSS
(34.2 mV), still in the line-buffer channels. With the input-gate bound
moved out of the sign-off constraints, the slack check found the path it
covers: recovery/hdr_on -4.03 ns at the slow corner on 372 switched reset
pins, from u_aon.u_power_ctrl.reset_release. So the exceptions check's
"matches no path" was wrong, and the bound went back. Electrical found 30
input ports with no buffer of their own (pi_data and others), which the
first layout had had by chance from repair; placement now buffers every
switching port.

Third run
=========

The scan_shift and hdr_on recovery paths were met, drc and lvs passed, and
ir stood at 2.66% on VDD_HDR (31.9 mV) and 2.83% on VSS (33.9 mV), worst
at (1448.7, 1546.3) um in line-buffer channel 4. With the bound back, the
exceptions check again called it unmatched, which the second run showed to
be wrong; the route stage now reports those paths itself
(route_reset_release.rpt, +2.27 ns against the bound). New misses:

::

   slack       setup/hdr_on and hdr_off, slow: -0.169 ns on 17 ends,
               u_core.u_window.u_row_control.line_clock[14] to
               u_core.u_window.row_pair[4] (the ECO had read +0.056 ns)
   electrical  SRAM A_DOUT load 75.6 fF (at most 64) on 3 pins; 16 input
               ports (scan_in[0] and others) with no buffer of their own

Fixes: buffer_ports passes over the scan inputs, so placement gives every
input still without one a buffer; the ECO buffers SRAM read nets that run
over 250 um at the pin, and keeps 0.25 ns of setup in hand, since sign-off
read the slow corner 0.22 ns below the router.

Fourth run
==========

The SRAM read outputs were under 64 fF and the inputs had their buffers,
but setup fell to -0.421 ns on 32 ends (u_core.u_window.u_row_control to
u_core.u_tensor) and the eight scan outputs, driven by kept clamps, had
no buffer. The ECO's slew margin on every net had strung buffers along
those control nets (route -0.178 ns, ECO -0.256 ns, and -0.457 ns in the
next flow run). The margin was replaced by buffers on the SRAM inputs
alone, and the scan outputs got theirs behind the clamps.

Fifth run, the present layout
=============================

The RTL had changed meanwhile: the reset synchronizers' test-mode mux is
now a kit cell fed by the reset pin, and the two exceptions through the
input gates are gone. Run on the layout of the committed flow, in 21
minutes 54 seconds:

=================== ======================================================
check               result
=================== ======================================================
crossings           pass (was 301 reset items)
exceptions          pass
drc, lvs            pass (the kit's main rules; extra rules not run)
routing, antenna    pass (no router marker, no antenna fault)
clocks, sdc         pass
electrical          5 SRAM input slews over the limit: A_DIN[15] 0.713 ns
                    (0.595) slow, 0.581 (0.476) typical, 0.483 (0.380) fast
slack               setup hdr_on slow -0.410 ns on 77 ends, hdr_off -0.410 ns
                    on 40; hold met (+0.024 ns)
ir                  VDD_HDR 2.69% (32.3 mV), VSS 2.91% (34.9 mV)
rtl                 364 registers differ, 24 without partner
mutants             23 of 30 (76.7%, at least 85%)
=================== ======================================================

The global route of this layout reported 3,236 tracks of overflow
against the adjusted capacity (1,783 in the pin channels, 627 in open
rows), where the four layouts before the RTL change had 604 to 749; the
tree stage read -0.883 ns and global route -0.938 ns. Detailed routing
still closed with no marker. The placement moves that much with a small
change of the netlist, so a single run says little about a setting.

What is left
============

- Setup: the worst paths leave the window's row control and its working
  copies of the configuration, run across the die and end deep in the
  tensor unit and the solver. The router's extraction reads them 0.2 to
  0.3 ns better than sign-off, so the flow's repairs stop short. A
  register on the core side of these buses, or on the row control's
  fan-out, would take them off the critical path.
- IR: the channels are fed from one end through 2.4 um straps. Wider
  channel straps, or Metal5 straps over the strips tying them to the
  straps there, are the next grid iteration, which the plan leaves to the
  first IR run.
- SRAM input slews: the worst are write-data nets that run the length of
  the tensor tier to four SRAMs; the router's extraction reads them under
  0.45 ns, so the ECO does not see them.
- rtl: equivalence of the layout with synthesis passes; the difference
  with the RTL is for the synthesis and RTL owners.
- Global-route overflow was never brought to zero against the adjusted
  capacity, although every edge kept free tracks and every detailed route
  closed.
