=============================================
r47: release 2.2's layout and its sign-off
=============================================

``make final`` at commit 4e2d99e, the RTL of run r45 with each sample
buffer entry in its own generate block, and the flow of run r44, then
``signoff run --record`` with sign-off 1.6d on 8 cores (24 minutes 12
seconds). The flow took 7 minutes to GDS. The verdict::

    PASS  rtl          7 of 7 items passed, 1093 s
    OPEN  mutants      1 of 2 items passed, 1277 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 28 passed; open: mutants

The rtl check now pairs every register. The run wrote the figures that
the release run's record check compares (commit d48f08b).

The flow's own power after the clock tree
=========================================

Before sign-off ran, ``make flow-power FLOW_POWER_STAGE=clock`` read the
layout after the clock tree at 194.92 mW in the window (openroad,
placement estimates, 407,331 of 407,331 pins annotated, 14 minutes).
Sign-off read the routed layout at 195.95 mW, 1.03 mW (0.5%) more. The
spread is in the wires, which the estimates give less load than the
extraction, and in the repair buffers that the routing stages add:

=========================  ==================  =================
group (mW)                 flow, clock stage   sign-off, routed
=========================  ==================  =================
total                      194.92              195.95
sequential                 91.94               92.07
combinational              61.63               63.41
clock                      26.72               25.82
macro                      14.63               14.66
=========================  ==================  =================

Sign-off's figures
==================

================================  ==========================================
figure                            run r47
================================  ==========================================
power in the window               195.95 mW (clock 25.82, sequential 92.07,
                                  combinational 63.41, macro 14.66)
setup, slow, hdr_on and hdr_off   +0.340 ns (``u_core.u_solver.a_1[19]``,
                                  from the configuration's regularizer)
hold, fast                        +0.079 ns (scan_shift, removal of the
                                  pm_clk reset synchronizer); hdr_on +0.105
pi_* setup / hold                 +0.662 / +0.147 ns
po_* setup / hold                 +2.170 / +0.217 ns
worst SRAM read                   +0.390 ns (tensor store), line buffer
                                  +0.428 ns
SRAM clock lead (flow, slow)      0.627 to 0.684 ns ahead of the registers'
                                  mean arrival (1.958 ns)
drop in the window                VSS 1.014%, VDD_HDR 0.898%, VDD_AON
                                  0.286%; at 1.25 times 1.268% and 1.122%
                                  against the shares of 1.49% and 1.39%
coverage                          99.24% lines, 97.91% branches
mutants                           25 of 30 (83.3%; 0 proved equivalent),
                                  control 17 of 20
synthesized cells                 100,357 (sign-off counts 98,013 without
                                  buffers and ties)
global-route overflow             3,169 tracks against the reserved
                                  capacity; router violations 0
================================  ==========================================

By unit the regression draws 72.57 mW, the window 28.71, the clock tree
25.73, the tensor 17.83, the line buffer 16.02, the solver 15.90, the
repair buffers 14.75 and the configuration 0.21. The largest banks are
the lanes' products (11.81 mW), the sample buffer's entries (8.10 mW,
clocked in 6.3% of the window's clocks) and sample_3 (5.23 mW).

``scripts/clock_gating_counts.py`` on the final netlist: 23 clock gates
(5 in release 2.1), 5,274 tree buffers (4,620), and 6,502 of the 10,950
flops behind a gate below the domain gate (5,284 of 11,788).

The fill bound (``make fill-bound``) on this layout is in the release
record, run r48.
