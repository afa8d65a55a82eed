======================================================
r53: release 2.3, make signoff from a clean clone
======================================================

``make signoff`` from a clean clone of commit 7cc0546 with an empty HOME,
on 15 cores (37 minutes 16 seconds): release 2.3. The flow rebuilt run
r51's layout byte for byte (final DEF checksum 5e5243b4), and sign-off
1.6d gave::

    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every sign-off figure equals run r51's. The project's steps all passed
but ``check-supply``, on its ``tool:`` row (the solver's Metal1 segments
up to 128.5% and 214.9%, the tap link 110.6%), so ``make signoff`` ended
"failed in check-supply". The boundary check on both netlists with its
spare cases, the final floorplan check, the netlist simulations, the
domain netlist comparison, the power-intent check with its bad cases, the
views check, the reading of every view and the IR maps passed, and the
hand-off views with their manifest are in
``build/teignmouth_hdr_165/handoff``.

Against release 2.2
===================

=====================================  ==========================  ==========================
figure                                 release 2.2 (run r48)       release 2.3 (run r53)
=====================================  ==========================  ==========================
spare modules: grid, channels,         none                        91, 20, 9, 1 (2,503 cells)
strip, bank
spare cells by type                    none                        see below
synthesized cells, area                100,357, 1,386,760 um2      the same, and 2,503 spares
                                                                   of 41,481 um2
utilization at start, placed           62.0%, 69.15%               62.9%, 69.88%
global-route overflow                  3,169 tracks                3,055 tracks
router violations, DRC, LVS            0, clean, clean             0, clean, clean
setup, slow, hdr_on and hdr_off        +0.340 ns                   +0.220 ns
setup, fast, hdr_on / hdr_off          +1.958 / +1.958 ns          +1.931 / +1.950 ns
hold, slow (all modes)                 +0.193 ns                   +0.179 ns
hold, fast, hdr_on and hdr_off         +0.105 ns                   +0.106 ns
scan_shift setup slow / fast           +4.665 / +5.492 ns          +4.722 / +5.522 ns
scan_shift hold fast                   +0.079 ns                   +0.068 ns
setup and hold with the fill bound     +0.330, +0.068 ns           +0.214, +0.065 ns
pi_* setup / hold                      +0.662 / +0.147 ns          +0.636 / +0.151 ns
po_* setup / hold                      +2.170 / +0.217 ns          +1.785 / +0.194 ns
worst SRAM read (A_DOUT to register)   +0.390 ns (tensor store),   +0.430 ns (tensor store),
                                       +0.428 ns (line buffer)     +0.492 ns (line buffer)
SRAM clock lead, slow corner           0.627 to 0.684 ns           0.618 to 0.678 ns
power in the window                    195.95 mW                   194.36 mW
sequential / combinational             92.07 / 63.41 mW            91.75 / 63.11 mW
clock / macro                          25.82 / 14.66 mW            24.83 / 14.67 mW
clock tree buffers                     5,274                       4,914
drop at 1.25 x, VSS (share 1.49%)      1.268%                      1.132%
drop at 1.25 x, VDD_HDR (share 1.39%)  1.122%                      0.961%
drop at 1.25 x, VDD_AON                0.358%                      0.331%
followpins at 1 x / 1.25 x             41.7 / 52.1%                38.0 / 47.5%
cell supply pins at 1 x / 1.25 x       27.0 / 33.7%                34.5 / 43.2%
busiest tap at 1.25 x                  71.3 mA (VSS)               68.9 mA (VSS)
coverage                               99.2% lines, 97.9% br.      99.2% lines, 97.9% br.
mutants                                25 of 30 (one equivalent),  25 of 30 (one equivalent),
                                       control 17 of 20            control 17 of 20
=====================================  ==========================  ==========================

The spare cells by type (``reports/final_spares.rpt`` by region): 628
sg13g2_tielo, 272 sg13g2_sdfrbp_1, 240 each of sg13g2_nand2_2,
sg13g2_nor2_2 and sg13g2_inv_2, 136 sg13g2_mux2_1, 121 sg13g2_tiehi, 120
each of sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_xor2_1, sg13g2_buf_4 and
sg13g2_dlygate4sd3_1, and 26 sg13g2_and2_1.

The spare cells by type, the worst paths and the supply figures are in
``runs/r51_release_2_3_layout.rst``, whose layout this is.
