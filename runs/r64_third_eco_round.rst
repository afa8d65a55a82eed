=========================================
r64: third ECO round on run r63's layout
=========================================

The third round (``ECO_SIZE_ONLY``) reads run r63's second-round
database and the open extractor's SPEF of it, and runs ``repair_timing
-setup -sequence size`` with 0.1 ns in hand, without slew repair and
with the SRAM input buffering and the hold repair of the other rounds.
We ran it on run r63's database alone (``make -o eco2.odb``), then the
final stage, then ``signoff run --only slack,electrical``.

=====================================  ==================  ==================
figure                                 run r63             run r64
=====================================  ==================  ==================
flow, extraction of the round's input  -0.053 ns           -0.432 ns
flow, after the round (router's RC)    -0.055 ns           +0.192 ns
changes of the last round              49 buffers, 71      12 cells sized up
                                       cells sized
sign-off setup, slow                   -0.414 ns           +0.0895 ns
sign-off hold, fast (scan_shift)       +0.0445 ns          +0.0445 ns
sign-off electrical                    pass                pass
=====================================  ==================  ==================

The flow's extraction of run r63's final layout read -0.432 ns where
sign-off read -0.414 ns, so the round repaired the path that sign-off
sees. It sized 12 cells up, added none and routed 17 nets again. The
tensor path then read +0.127 ns at sign-off (``above[25]``), and the
worst endpoint moved to the input stage's full-scale clip path,
``offset[18]`` to ``linear_pair[17]``, at +0.0895 ns. The final DEF's
checksum begins 6f9ea10f.

Commit 67a3481 adds the round to the flow. The RTL changed again before
a release layout (run r65), so this layout was not signed off as a
whole.
