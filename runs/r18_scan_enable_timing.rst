================================================
r18: scan enable timed between shift and capture
================================================

Until r17 every mode that sign-off times held scan_en by case analysis: 0
in hdr_on and hdr_off, 1 in scan_shift. Its tree to the scan flops' SE
pins and to the clock gates' test enables was then checked only by the
flow's own multicycle path (six pix_clk periods), which no signed-off mode
stood behind.

We left scan_en free in scan_shift, with the same 16 ns of the 40 ns test
clock outside the block as every other tester port (the specification's
budget for the scan ports) and a minimum of 0 ns, and kept test_mode held
at 1. Shift and capture are then timed together at 25 MHz, and so is the
change of scan_en between them. The flow's constraints are unchanged.

The run was ``signoff run --only corners,parasitics,slack,clocks,electrical,
sdc,constrained,exceptions,crossings`` on the layout of r16 (unchanged DEF)
with the constraints of commit 3b09475, 8 threads, about 9 minutes.

::

    PASS  crossings    12 of 12 items passed, 79 s
    PASS  slack        63 of 63 items passed, 301 s
    PASS  exceptions   3 of 3 items passed, 508 s
    PASS  constrained  26 of 26 items passed, 508 s
    PASS  clocks       24 of 24 items passed, 508 s
    PASS  sdc          33 of 33 items passed, 509 s

Results
=======

=============================================== ============ ============
scan_shift                                      r16          r18
=============================================== ============ ============
setup, slow corner (ns)                         +5.776       +5.776
hold, fast corner (ns)                          +0.054       +0.054
endpoints timed from scan_en                    none         23,302
worst scan_en setup, slow (ns)                  not timed    +18.448
worst scan_en hold, fast (ns)                   not timed    +0.468
=============================================== ============ ============

The slowest scan_en path ends at the regression array's clock gate
(u_core.u_regression.u_clock_gate, pin SCE), and the fastest at a
packet decoder register in the always-on strip. With scan_en free, the
functional paths are also timed at the test clock in test mode, where the
input gates and clamps are open. None of them came near the worst slacks
of the other modes.

Not run here: the function, logic, layout and decks checks, which do not
read the timing modes. The closing run repeats the whole of sign-off on
these constraints.
