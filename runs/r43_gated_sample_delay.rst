==================================================
r43: first layout with the gated sample delay
==================================================

``make final`` at commit 54fcad6 (the RTL of the three reductions of run
r42: the window's sample delay as a buffer of sixteen gated entries, the
regression's sample_1 and sample_2 taken into it, the configuration banks
clocked by their loads), with the flow of release 2.1, then ``signoff run
--only power,ir,slack`` on its layout with sign-off 1.6d. The flow took 6
minutes 17 seconds to GDS on 8 threads and the sign-off run 8 minutes 43
seconds::

    PASS  slack        63 of 63 items passed, 245 s
    PASS  power        4 of 4 items passed, 279 s
    PASS  ir           3 of 3 items passed, 522 s
    figures: power_mw=194.84 period_ns=6.06 setup_slack_ns=0.23824 hold_slack_ns=0.078277

The twelve bench runs passed on the RTL in the simulator before the
layout. Synthesis gives 100,357 cells (99,821 in release 2.1) and 10,950
registers (11,788), 1,386,760 um2 of cells (1,414,169), for a starting
utilization of 62.0% (62.6%). The read multiplexer of the buffer adds
about 540 cells, and 838 registers go.

Power in the window against release 2.1
=======================================

==========================  ===========  ==========  ========  ==============
                            release 2.1  r43         change    estimate (r42)
==========================  ===========  ==========  ========  ==============
total (mW)                  225.48       194.84      -30.64    -38 to -39
sequential                  117.18       91.41       -25.77
combinational               61.65        63.26       +1.61
clock                       31.99        25.51       -6.48     -7.5
macro                       14.66        14.66       0
window                      40.13        28.48       -11.65    -17.4
regression                  82.48        72.29       -10.19    -10.3
configuration               2.97         0.19        -2.78     -2.8
clock tree buffers          31.96        25.41       -6.55     -7.5
repair and port buffers     13.90        14.77       +0.87
tensor, line buffer,        49.87        49.50       -0.37
solver
==========================  ===========  ==========  ========  ==============

The regression and the configuration came out at their estimates. The
window saved 5.8 mW less than estimated, because the sixteen entries
draw 8.09 mW where 1.7 mW was taken: a flop that is not clocked still
draws about 4 uW while its D input follows the row registers (Q/clk
0.53 on the row registers, and every entry's D pin sees each change).
The goal of 204.5 mW is met with 9.7 mW in hand.

The busiest banks are now the lanes' products (11.82 mW), the entries
(8.09), sample_3 (5.20), the product tree's first partial sums (4.29) and
the line buffer's read registers (4.07). The entries are clocked in
6.3% of the window's clocks.

Timing and drop
===============

Setup +0.238 ns (slow, both functional modes, ``u_core.u_solver.c_low_6``
from ``scaled_root_5``), hold +0.078 ns (fast, scan_shift, the pm_clk
reset synchronizer's removal) and +0.104 ns in hdr_on (fast,
``u_core.u_regression`` sample_3 from the window's ``oldest``). pi_*
+0.519 / +0.138 ns, po_* +2.026 / +0.223 ns. Global routing left 3,107
tracks of overflow against the reserved capacity (4,776 in release 2.1),
and the router and both ECO rounds ended with no violation. The drop in
the window is VSS 1.073%, VDD_HDR 0.903% and VDD_AON 0.254%, which at
1.25 times is 1.341% and 1.129%, inside the shares of 1.49% and 1.39%.
