=====================================================
r38: Metal5 over every pin channel, wide at the feet
=====================================================

This layout takes the two grid changes that runs r36 and r37 called for,
and keeps the narrowed rail stacks of release 2.0:

- ``add_channel_straps`` (``flow/lib/grid.tcl``) draws the Metal5 pieces
  that pdngen drops over a pin channel holding one strap of a net: 119
  pieces, 3 um drawn and widened to 6 um with the channels' other Metal5,
  each running across the strap and 4 um past its edges, on the net's
  Metal5 centres and pitch, with the net's strap via array to TopMetal1.
  Every pin channel now has Metal5 of both nets, as the floorplan
  intends, and the solver's mesh of each channel strap stays whole.
- The Metal5 straps within 70 um below the upper tier's foot are 6 um
  wide for 100 um on each side of each of its pin channels (30 pieces),
  since r36's highest followpin currents (VSS 58.5% under slot 2's channel)
  stood where the channels' current spreads into the middle band.

We built it with ``make final BUILD_DIR=build/v2 PNR_THREADS=8`` from
r36's synthesized netlist (the floorplan at four threads) and ran
``signoff run signoff/teignmouth_hdr_165.toml -D build=build/v2 --only
power,ir``, ``scripts/check_supply.py`` and ``scripts/ir_maps.py`` on it::

    drop/VDD_HDR 0.93067 % (at most 1.6), 11.2 mV at u_core.u_line_buffer.g_slot[3].g_half[1].u_sram.u_macro_83706 (1138.21, 1319.1)
    drop/VSS 1.0756 % (at most 1.6), 12.9 mV at u_core.u_line_buffer.g_slot[4].g_half[1].u_sram.u_macro_83427 (1451.48, 1308.02)
    ir_maps: VDD_HDR share: 1.163% at 1.25 times, at most 1.39%: pass
    ir_maps: VSS share: 1.344% at 1.25 times, at most 1.49%: pass
    VSS      followpins: worst 44.4 % at (816.72 to 866.72, 1073.52), 0.195 mA, 0 stretches over 70 %
    VDD_HDR  followpins: worst 46.9 % at (841.72 to 891.72, 744.66), 0.206 mA, 0 stretches over 70 %

Results
=======

========================================  ===========  ===========  ===========
figure                                    r36          r37          r38
========================================  ===========  ===========  ===========
workload power (mW)                       198.80       198.56       198.37
VSS drop, workload power (mV)             15.64        14.8         12.91
VSS at 1.25 times (share 1.49%)           1.629%       1.543%       1.344%
VDD_HDR drop, workload power (mV)         12.30        11.8         11.17
VDD_HDR at 1.25 times (share 1.39%)       1.282%       1.229%       1.163%
followpin rail bound at 1 / 1.25 times    58.5 / 73.2  42.4 / 53.0  46.9 / 58.6
busiest tap at 1.25 times (VSS, mA)       70.42        no run       69.86
global-route overflow (tracks)            4,124        5,579        4,776
overflow in pin channels                  1,755        2,995        2,112
Metal5 overflow                           346          353          372
router violations after the ECO rounds    0            0            0
setup, slow (ns; r37 the flow's)          +0.096       +0.310       +0.260
hold, fast (ns; r37 the flow's)           +0.075       +0.086       +0.065
========================================  ===========  ===========  ===========

Both rails now meet their shares, VSS with 0.146% to spare, and the
followpin bound is under 70% at 1.25 times. The worst VSS pin is still in
slot 4's channel, at 12.9 mV in place of 15.6. The Metal5 pieces cost
357 tracks of overflow in the pin channels, a third of what r37's full
stacks cost, and the routed layout has no router violation.

The two changes went in together, so their parts of the gain are not
separated. r37 showed that the followpin bound moves with the placement
by as much as the widening could give (58.5% to 42.4% on an unchanged
middle band), so the widening at the feet is kept for its reason, not
for a measured gain.

The supply check still fails on its ``tool:`` rows: the Metal1 segments
(164.5% on VDD_HDR, 190.5% on VSS) and the lateral link at the VSS tap
(112.3%), where the tap's current over the strap's width is 27.4% at 1.25
times.

Sign-off's slack, power, routing and the figures of ``runs/signoff.csv``
were run on it with ``--record`` (``--only bench,size,placement,sdc,
constrained,exceptions,slack,power,routing``): setup +0.260 ns (slow, was
+0.096 ns), hold +0.065 ns (fast, scan_shift; +0.103 ns in hdr_on, was
+0.075 and +0.103 ns), cell area 1,739,937 um2. Not run on this layout:
DRC, LVS, equivalence and the netlist simulations, which the release run
makes.
