=====================================================
r68: release 2.5's layout and its sign-off (--record)
=====================================================

``make final BUILD_DIR=build/r68`` on commit 40ac594's sources (9 minutes
5 seconds, 8 threads) rebuilt run r66's layout byte for byte (final DEF
eac82ea3), since the flow reads none of the constraints that changed.
``signoff run --record`` with sign-off 1.6d took 22 minutes 38 seconds::

    PASS  crossings    13 of 13 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 330 s
    PASS  slack        63 of 63 items passed, 361 s
    PASS  ir           3 of 3 items passed, 855 s
    PASS  rtl          7 of 7 items passed, 1018 s
    PASS  lvs          10 of 10 items passed, 1249 s
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS teignmouth_hdr_165: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures it recorded: setup +0.128908 ns, hold +0.084234 ns, 194.69 mW,
100,416 synthesized cells, 1,747,817 um2 of cells, 6,813,085 um of wire,
86,323 timed endpoints, 19 exceptions on 119 endpoints. Coverage 99.4% of
lines and 98.2% of branches; mutants 26 of 30 and 17 of 20.

The project's checks on the same layout:

=================================  ==============================================================
check                              result
=================================  ==============================================================
``test-reset-order``               pass: no message of the monitor in six runs; fails on the
                                   direct request (18, 16 and 8 messages)
``test-boundary-check``            pass on the synthesized and the final netlist; bad cases fail
``check-floorplan-final``          pass, with ``spare_distance`` listed: 93 cells beyond 200 um,
                                   up to 229.0 um
``test-netlist-checks``            scan (10 chains, 1302 x 7, 1301, 530, 18), four-state reset,
                                   power-down with RAW_CLIP_OFF kept, memory test: pass; each
                                   bad case fails
``worst-paths``                    setup +0.129 ns (slow, ``u_solver.ac_high_2[22]``), hold
                                   +0.084 ns (fast, scan_shift, pm_clk reset synchronizer)
``sram-read``                      +0.264 ns tensor store, +0.331 ns line buffer
``fill-bound``                     setup +0.202 ns with fill in the flow's timing (at most 0.047
                                   ns lost), hold +0.060 ns
``check-supply``                   fails on its ``tool:`` row alone: Metal1 segments up to
                                   174.6% (VDD_HDR) and 183.2% (VSS), the tap link 112.0%; rail
                                   bound followpins 46.7% / 58.3%, cell pins 27.3% / 34.1% at 1
                                   and 1.25 times
``ir-maps``                        VDD_HDR 1.163%, VSS 1.126%, VDD_AON 0.302% at 1.25 times;
                                   both shares pass (``doc/ir_drop.rst``)
``equiv-run``                      INCONCLUSIVE: the first step (RTL against the synthesized
                                   netlist) is EQUIVALENT; the second, the synthesized against
                                   the final netlist, found no relation between the registers
                                   within 526 s (482 s alone, and with
                                   ``unset_registers: chosen_after_reset``), 382 registers
                                   without a partner (the window's ``oldest``, the solver's
                                   ``valid``, the spare flops)
one-step proof                     EQUIVALENT in 415 s on one thread, the final netlist against
                                   the RTL; ``make equiv`` runs it from commit 5294e7f on
=================================  ==============================================================

Against release 2.4 (run r62), setup fell from +0.213 to +0.129 ns and
the worst endpoint moved from the ECO's clip path to the solver; hold rose
from +0.068 to +0.084 ns; power rose by 0.25 mW; the drop of VDD_HDR at
1.25 times rose from 0.961% to 1.163% and of VSS fell from 1.133% to
1.126%; the followpin bound rose from 47.6% to 58.3% at 1.25 times.
