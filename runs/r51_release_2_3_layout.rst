==========================================
r51: release 2.3's layout and its sign-off
==========================================

``make final`` at commit 6234320, the flow of run r50 without the second
ECO round's power recovery, then ``signoff run --record`` with sign-off
1.6d on 8 cores (22 minutes). Every stage rebuilt from the floorplan, and
the placed layout was run r49's again (DEF checksum 3f27f005). The final
DEF's checksum begins 5e5243b4. The verdict::

    OPEN  mutants      1 of 2 items passed, 332 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  lvs          10 of 10 items passed, 1148 s
    PASS  drc          3 of 3 items passed, 1201 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 28 passed; open: mutants

The run wrote the figures that the release run's record check compares.
The mutant draws are release 2.2's, since the RTL and bench are unchanged
and the spares are not in the RTL.

Against release 2.2
===================

=====================================  ==========================  ==========================
figure                                 release 2.2 (run r48)       release 2.3 (run r51)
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

The worst setup endpoint moved from the solver's ``a_1[19]`` to the
tensor unit's ``above[42]``, launched by the window's row control
(``line_clock[15]``); in run r50's layout it was the tensor's ``w12[17]``
from the same unit, at +0.206 ns. We did not trace why these paths lost
about 0.12 ns against release 2.2. Hold at the fast corner is set, as in
release 2.2, by the pm_clk reset synchronizer's removal in scan_shift.
The power fell by 1.6 mW, 1.0 mW of it in the clock group, with 360
fewer tree buffers (``scripts/clock_gating_counts.py`` on the final
netlist, which counts the 272 spare flops among its 11,222 flops; the
6,502 flops behind a gate below the domain gate are as in release 2.2).

The SRAM read figures of release 2.3 come from ``make sram-read``, which
times each tier's A_DOUT paths in the router's timer with this run's
slow-corner SPEF; release 2.2's were taken from its sign-off reports, so
the two columns differ in method as well as in layout.

Supply check
============

``make check-supply`` on this run fails as in release 2.2, on the
solver's Metal1 segments (up to 128.5% on VDD_HDR and 214.9% on VSS) and
on the tap link at the VSS tap (2016.72, 423.36), read at 110.6%. The
rail bound gives the followpins 38.0% and the cell supply pins 34.5% at
the window's power, and the busiest tap carries 4.05 mA/um over its 17 um
strap at 1.25 times (27.0% of TopMetal1's limit). ``signoff/pending``
keeps the row.
