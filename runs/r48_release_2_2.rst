=========================================
r48: release 2.2 (the grade's power)
=========================================

``make signoff`` from a clean clone of commit d48f08b with an empty HOME,
on 15 cores, 40 minutes. It rebuilt run r47's layout from committed files
(final DEF checksum cd828c0f, the same as r47's), ran the whole sign-off
with sign-off 1.6d and the project's checks, and wrote the hand-off
views. The verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 238 s
    OPEN  mutants      1 of 2 items passed, 288 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  slack        63 of 63 items passed, 369 s
    PASS  gatesim      24 of 24 items passed, 406 s
    PASS  power        4 of 4 items passed, 568 s
            note: activity is counted from 28718.3 to 226032 ns of the run's 266901
    PASS  ir           3 of 3 items passed, 974 s
    PASS  rtl          7 of 7 items passed, 1027 s
    PASS  lvs          10 of 10 items passed, 1362 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=195.95 period_ns=6.06 setup_slack_ns=0.34046 hold_slack_ns=0.078619 ...
    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The other checks (design, size, placement, structure, grid, antenna,
macros, crossings, parasitics, electrical, coverage, corners, constrained,
clocks, exceptions, sdc, routing) passed. ``make signoff`` ended "failed
in check-supply" alone, on the ``tool:`` row of ``signoff/pending``. The
project's checks on the final netlist and layout:

- scan shift through all ten chains (1,302 flops on chains 0 to 6, 1,301
  on 7, 517 and 18 on the always-on chains), 5,256 bits each at 40 ns:
  pass;
- the four-state reset, power-down with eight lines and wake (10,415 of
  10,415 switched flops unknown with the rail off, two frames right
  around it), and the memory test: pass, each also failing on its bad
  case;
- domain boundary, domain netlist and power intent, the views check and
  the reading of every view: pass;
- the IR summary: VSS 1.268% and VDD_HDR 1.122% at 1.25 times the
  window's power, within the shares of 1.49% and 1.39%.

Before and after, in the window
===============================

Release 2.1's power and drop are run r42's, on run r40's layout in the
same window; its timing is run r40's.

=====================================  ==========================  ==========================
figure                                 release 2.1 (r40, r42)      release 2.2 (r48)
=====================================  ==========================  ==========================
power in the window                    225.48 mW                   195.95 mW (goal 204.5)
sequential / combinational             117.18 / 61.65 mW           92.07 / 63.41 mW
clock / macro                          31.99 / 14.66 mW            25.82 / 14.66 mW
regression / window                    82.48 / 40.13 mW            72.57 / 28.71 mW
clock tree / repair buffers            31.96 / 13.90 mW            25.73 / 14.75 mW
tensor / line buffer / solver          17.78 / 16.32 / 15.77 mW    17.83 / 16.02 / 15.90 mW
configuration                          2.97 mW                     0.21 mW
clock gates                            5                           23
clock tree buffers                     4,620                       5,274
flops behind a gate below the domain   5,284 of 11,788             6,502 of 10,950
synthesized cells                      99,821                      100,357
synthesized cell area                  1,414,169 um2               1,386,760 um2 (-1.9%)
utilization at start, placed           62.6%, 69.77%               62.0%, 69.15%
setup, slow, hdr_on and hdr_off        +0.260 ns                   +0.340 ns
setup, fast, hdr_on / hdr_off          +1.958 / +1.963 ns          +1.958 / +1.958 ns
hold, slow (all modes)                 +0.231 ns                   +0.193 ns
hold, fast, hdr_on and hdr_off         +0.103 ns                   +0.105 ns
scan_shift setup slow / fast           +4.567 / +5.477 ns          +4.665 / +5.492 ns
scan_shift hold fast                   +0.065 ns                   +0.079 ns
setup and hold with the fill bound     +0.227, +0.063 ns           +0.330, +0.068 ns
pi_* setup / hold                      +0.676 / +0.153 ns          +0.662 / +0.147 ns
po_* setup / hold                      +1.838 / +0.202 ns          +2.170 / +0.217 ns
worst SRAM read (A_DOUT to register)   +0.478 ns (tensor store)    +0.390 ns (tensor store),
                                                                   +0.428 ns (line buffer)
SRAM clock lead, slow corner           0.594 to 0.646 ns           0.627 to 0.684 ns
drop at 1.25 x, VSS (share 1.49%)      1.476%                      1.268%
drop at 1.25 x, VDD_HDR (share 1.39%)  1.274%                      1.122%
drop at 1.25 x, VDD_AON                0.335%                      0.358%
followpins at 1 x / 1.25 x             46.9 / 58.6% (whole run)    41.7 / 52.1%
cell supply pins at 1 x / 1.25 x       29.1 / 36.4% (whole run)    27.0 / 33.7%
busiest tap at 1.25 x                  about 79.4 mA (VSS)         71.3 mA (VSS), eleven cuts
load switch at 1.25 x                  about 225 mA                200 mA
global-route overflow                  4,776 tracks                3,169 tracks
router violations, DRC, LVS            0, clean, clean             0, clean, clean
coverage                               99.2% lines, 97.9% br.      99.2% lines, 97.9% br.
mutants                                24 of 30, control 17 of 20  25 of 30 (one equivalent),
                                                                   control 17 of 20
=====================================  ==========================  ==========================

Release 2.1's tap and load-switch figures in the window are its whole-run
figures (run r40) scaled by 225.48 / 198.37; its current densities were
not measured in the window.

The worst setup endpoint is now the solver's ``a_1[19]`` from the
configuration's regularizer, whose working copy is clocked through its
new gate in the strip; the tensor unit's row input, release 2.1's worst,
has +0.35 ns or more. Hold at the fast corner is set, as in release 2.1,
by the pm_clk reset synchronizer's removal in scan_shift, and in hdr_on
by the regression's sample register, which now takes the window's
``oldest`` register directly.

Fill bound
==========

``make fill-bound`` on run r47's layout (the same DEF) lost at most 10 ps
of slow setup (+0.3203 to +0.3099 ns in the bound's own timing, at the
solver's ``a_1[19]``) and 11 ps of fast hold (+0.0707 to +0.0595 ns), so
sign-off's +0.340 and +0.079 ns become +0.330 and +0.068 ns. The script
now lists the endpoints that the fill slows and traces the worst. On
release 2.1's layout (run r40's DEF) it found the 33 ps there in the
tensor unit's ``level`` computation: 31 cells between ``quad_sum`` and
``level[13]`` each gain 0.1 to 0.4 fF of grounded fill and 0.3 to 3.9 ps,
35 ps in all, while the launch and capture clocks slow alike (+18.0 and
+19.8 ps). No single wire is to blame. The same long paths lose 31 to 43
ps on release 2.2's layout, where they have +0.35 ns or more.

Not run
=======

The kit's extra rules and chip-wide density rules (as in release 2.1),
and the load switch's inrush. Power was not taken over the whole workload
run, since the limits fix the window.
