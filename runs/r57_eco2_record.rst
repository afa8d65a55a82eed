=====================================================
r57: release 2.4's layout, whole sign-off with record
=====================================================

``signoff run signoff/teignmouth_hdr_165_eco2.toml --record --out
build/teignmouth_hdr_165_eco2/signoff`` on the dry run's layout (run r56,
final DEF checksum 42006073), 28 minutes on 15 cores, the only sign-off
on the machine (an earlier attempt beside release 2.3's whole sign-off
was stopped when the machine ran out of memory). It wrote the ECO's 16
figures into ``runs/signoff.csv``::

    OPEN  mutants      1 of 2 items passed, 334 s
    ERROR equiv        5 of 6 items passed, 434 s
            error registers: 1 of 10954 registers' next states are undecided: u_core.u_regression.g_pixel[1].g_tap[16].u_lane.product[21]
    PASS  slack        63 of 63 items passed, 467 s
    PASS  power        4 of 4 items passed, 642 s
    PASS  frozen       10 of 10 items passed, 685 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  ir           3 of 3 items passed, 931 s
    PASS  routing      6 of 6 items passed, 1210 s
    PASS  rtl          7 of 7 items passed, 1250 s
    PASS  lvs          10 of 10 items passed, 1560 s
    PASS  drc          3 of 3 items passed, 1667 s
    FAIL  goals        10 of 11 items passed, 0 s
            fail cells_added: 2 (at most 0)
    SIGNOFF FAIL teignmouth_hdr_165_eco2 (not signed off): 27 passed; failed: equiv, goals; open: mutants

The run read ``signoff/pending`` before the rows for equiv and goals were
added. A run of equiv alone afterwards (``signoff_equiv_pending``) gives
``OPEN  equiv`` on the row. Every timing figure equals the dry run's
(``make worst-paths``), since the layout is the same.

Figures
=======

=====================================  ==========================================
figure                                 run r57
=====================================  ==========================================
power in the window (hdr_on, typical)  194.44 mW: sequential 91.78, combinational
                                       63.15, clock 24.84, macro 14.67 mW
setup, slow, hdr_on / hdr_off          +0.213 / +0.221 ns
hold, fast (hdr_on, hdr_off)           +0.106 ns
scan_shift setup slow / hold fast      +4.722 / +0.068 ns
static drop at 1 x (VDD_AON, VDD_HDR,  0.265%, 0.769%, 0.907%; at 1.25 x 0.331%,
VSS)                                   0.961%, 1.133%
frozen figures                         cells added 2, removed 0, resized 0,
                                       moved 0; nets rerouted 135
DRC, LVS, antenna, routing             clean
=====================================  ==========================================

Not run here: the project's checks on the layout, which the release run
makes.
