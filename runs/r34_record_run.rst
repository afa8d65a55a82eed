=========================================================
r34: make signoff with the second ECO round, and --record
=========================================================

``make signoff`` from a clean clone of commit 90578e1 with an empty HOME
took 40 minutes. The second ECO round read the first round's result at
-0.264 ns, as sign-off had (run r33), resized and buffered 47 cells and
routed 166 nets again.

::

    PASS  slack        63 of 63 items passed, 386 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  lvs          10 of 10 items passed, 1266 s
    PASS  ir           3 of 3 items passed, 853 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL teignmouth_hdr_165 (not signed off): 28 passed; failed: record; open: mutants

Setup is +0.096 ns (a line-buffer SRAM read at the slow corner) and hold
+0.075 ns (scan_shift at the fast corner), with 198.80 mW at the workload.
The record failed because ``runs/signoff.csv`` had no row for the grade's
configuration. We ran ``signoff run ... --only
bench,size,placement,sdc,constrained,exceptions,slack,power,routing
--record`` on the same layout (10 minutes), which wrote the grade's main
figures, and committed them (commit 4dbe1bd). The release run r35 rebuilt
this layout from that commit.

The project's checks on this layout: scan shift through all ten chains
(1,407 flops on chains 0 to 6, 1,404 on 7, 517 and 18 on the always-on
chains), the four-state reset, power-down with eight lines and wake, and
the memory test pass on the final netlist; the boundary and power intent
checks pass. The supply check failed on its listed Metal1 rows and read the
VSS tap's via metal at 113.0%, and the IR summary failed on the VSS share
(1.629%), which stopped the hand-off before its manifest; commit 886c682
lets the hand-off finish and lists the share as failed.

``make fill-bound`` on this layout bounds what the metal fill costs, which
sign-off's extraction leaves out:

::

    fill bound hdr_on fast no fill  setup 1.9148 hold 0.0870
    fill bound hdr_on fast fill     setup 1.8912 hold 0.0817
    fill bound hdr_on slow no fill  setup 0.1054 hold 0.2603
    fill bound hdr_on slow fill     setup 0.1028 hold 0.2752
    fill bound scan_shift fast no fill  setup 5.4436 hold 0.0760
    fill bound scan_shift fast fill     setup 5.4271 hold 0.0760

The fill costs at most 3 ps of slow setup and 5 ps of fast hold, which
leaves sign-off's +0.096 ns and +0.075 ns at +0.093 ns and +0.069 ns.
