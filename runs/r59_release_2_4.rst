======================================================
r59: release 2.4, make signoff from a clean clone
======================================================

``make signoff`` from a clean clone of commit 4da9afd with an empty HOME,
on 15 cores, beside a CI run for its first hour. The flow rebuilt release
2.3's layout byte for byte (final DEF 5e5243b4, ``make
check-release-def``), the ECO's stages rebuilt run r57's layout byte for
byte (final DEF 42006073), and sign-off 1.6d gave::

    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

    OPEN  mutants      1 of 2 items passed, 318 s
    OPEN  equiv        5 of 6 items passed, 416 s
            error registers: 1 of 10954 registers' next states are undecided: u_core.u_regression.g_pixel[1].g_tap[16].u_lane.product[21] [open: tool: ...]
    OPEN  goals        10 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN teignmouth_hdr_165_eco2 (not signed off): 28 passed; open: mutants, equiv, goals; not applicable: rebuilt, levels, faults

The equiv item is the undecided register of runs r56 and r57, not the
missing synthesis of run r58. The record check compares both
configurations with ``runs/signoff.csv`` (runs r51 and r57) and passes.

The ECO's own steps:

- ``make eco2-paths``: every ECO path with 0.1 ns of setup and no hold
  miss, in all three modes.
- ``make eco2-compare``: cells added 0, removed 0, moved 0, resized 0 (of
  256,070); nets with other wiring 134, the change's own 124, beyond it
  10. The moved-cell bad case fails as it must.
- ``make eco2-equiv``: ``Verdict: EQUIVALENT (exit 0)`` in 6 minutes.
- ``make eco2-masks``: masks changed Metal2, Metal3, Metal4 and Metal5
  (drawing and fill) and Via1 to Via4.
- ``make eco2-netlist-checks``: scan (chain 8 traces to 519 flops, the
  two new flops at 105 and 106, 270 spare flops off the chains), the
  four-state reset, the power-down run of eight lines and the memory test
  pass, and the ten bad cases fail.
- The SRAM reads, the hand-off views and their manifest, the layout,
  boundary and power-intent checks with their bad cases, the views
  checks, the IR maps and the fill bound: see below.

Every project step passed but two. ``check-supply`` fails on release 2.3
and on release 2.4 on its ``tool:`` row (on release 2.4 the solver's
Metal1 segments read up to 128.7% and 215.2% and the tap link 110.6%,
while the rail bound gives followpins 38.1% and cell pins 34.7% at 1 x),
and the ECO's view checks fail only there, so ``make signoff`` ends::

    make signoff: failed in check-supply eco2-signoff

The ECO's layout checks passed with their bad cases (floorplan with the
gate table, the boundary check's new input gate and crossing, the
power-intent check), the views were written with their manifest and each
read by its reader, and the IR maps pass both shares. The whole run took
119 minutes 43 seconds, a CI run sharing the machine for its first hour.

Against release 2.3
===================

Release 2.3's figures are this run's sign-off of release 2.3, which equal
run r53's.

=====================================  ==========================  ==========================
figure                                 release 2.3                 release 2.4
=====================================  ==========================  ==========================
spares used, by region                 none                        grid 35 (5 modules, 2 of
                                                                   them tiehi), channel 6, strip
                                                                   2, bank 10; 53 of 2,503
spares used, by type                   none                        mux2 11, nor2 10, inv 10,
                                                                   nand2 8, a21oi 3, and2 3,
                                                                   o21ai 2, xor2 2, tiehi 2,
                                                                   sdfrbp 2
cells added, removed, moved, resized   -                           0, 0, 0, 0 by the DEFs;
                                                                   sign-off's cells_added 2
nets rerouted                          -                           135 (sign-off); 124 of the
                                                                   change and 10 beyond it
setup, slow, hdr_on / hdr_off          +0.220 / +0.220 ns          +0.213 / +0.221 ns
setup, fast, hdr_on / hdr_off          +1.931 / +1.950 ns          +1.931 / +1.950 ns
hold, slow (all modes)                 +0.179 ns                   +0.181 ns
hold, fast, hdr_on and hdr_off         +0.106 ns                   +0.106 ns
scan_shift setup slow / fast           +4.722 / +5.522 ns          +4.722 / +5.522 ns
scan_shift hold fast                   +0.068 ns                   +0.068 ns
setup with the fill bound, slow        +0.214 ns                   +0.179 ns (slope bit 7, 34 ps
                                                                   of fill)
pi_* setup / hold                      +0.636 / +0.151 ns          +0.636 / +0.151 ns
po_* setup / hold                      +1.785 / +0.194 ns          +1.778 / +0.196 ns
worst SRAM read                        +0.430 / +0.492 ns          +0.430 / +0.492 ns
(tensor store / line buffer)
power in the window                    194.36 mW                   194.44 mW
sequential / combinational             91.75 / 63.11 mW            91.78 / 63.15 mW
clock / macro                          24.83 / 14.67 mW            24.84 / 14.67 mW
drop at 1.25 x, VSS (share 1.49%)      1.132%                      1.133%
drop at 1.25 x, VDD_HDR (share 1.39%)  0.961%                      0.961%
drop at 1.25 x, VDD_AON                0.331%                      0.331%
followpins at 1 x / 1.25 x             38.0 / 47.5%                38.1 / 47.6%
cell supply pins at 1 x / 1.25 x       34.5 / 43.2%                34.7 / 43.3%
global-route overflow                  3,055 tracks                no whole-design route; the
                                                                   ECO's 137 nets, 21,088 um,
                                                                   6 tracks at global route,
                                                                   0 router violations
DRC, LVS, antenna                      clean                       clean
mutants                                25 of 30                    25 of 30, the same draw
masks that differ                      -                           Metal2 to Metal5 (drawing and
                                                                   fill), Via1 to Via4
=====================================  ==========================  ==========================

Not run: the kit's extra rules and chip-wide density rules, as for release
2.3, and a power-down simulation with RAW_CLIP_OFF changed while the rail
is off.
