=============================================================
r61: release 2.4 with its synthesis built like release 2.3's
=============================================================

``make signoff`` from a clean clone of commit a63e39f with an empty HOME,
on 15 cores, beside a CI run (``.ci/run``, 26 minutes 49 seconds, which
passed) for its first half hour. The whole run took 123 minutes 53
seconds.

The flow rebuilt release 2.3's layout byte for byte (final DEF 5e5243b4,
``make check-release-def``), and the ECO's stages rebuilt release 2.4's
layout byte for byte (final DEF 42006073, as in runs r57 and r59). Rerun
with its record of choices, release 2.3's synthesis gave release 2.3's
netlist byte for byte, and the patched RTL's synthesis built 232 of 242
operators alike (100,402 cells). Sign-off 1.6d gave::

    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

    PASS  equiv        6 of 6 items passed, 328 s
    OPEN  mutants      1 of 2 items passed, 331 s
    PASS  rtl          7 of 7 items passed, 1296 s
    PASS  frozen       10 of 10 items passed, 700 s
    OPEN  goals        10 of 11 items passed, 0 s
            fail cells_added: 2 (at most 0) [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN teignmouth_hdr_165_eco2 (not signed off): 29 passed; open: mutants, goals; not applicable: rebuilt, levels, faults

Sign-off's equiv, open in run r59, passes on the synthesis built alike.
Its rtl check notes that 2,083 of 37,099 compare points rest on 20,000
random cycles (those behind ``u_core.u_input_stage.linear_pair``). Every
figure of the ECO's sign-off equals run r59's: setup +0.213 ns, hold
+0.068 ns, 194.44 mW; the figures line differs only in ``synth_cells``,
which counts the new synthesis (1.0038e+05), and the record check
passes against ``runs/signoff.csv``.

The ECO's own steps:

- ``make eco2-paths``: every ECO path with 0.1 ns of setup and no hold
  miss, in hdr_on, hdr_off and scan_shift.
- ``make eco2-compare``: cells added 0, removed 0, moved 0, resized 0 (of
  256,070); nets with other wiring 134, the change's own 124, beyond it
  10. The moved-cell bad case fails as it must.
- ``make eco2-equiv`` on one thread: ``Verdict: EQUIVALENT (exit 0)`` in
  1,068 s.
- ``make eco2-masks``: Metal2 to Metal5 (drawing and fill) and Via1 to
  Via4 differ, as in run r59.
- ``make eco2-netlist-checks``, the SRAM reads, the hand-off views with
  their manifest, the layout, boundary and power-intent checks, the IR
  maps and the fill bound ran as in run r59.

``check-supply`` fails on both releases on its ``tool:`` row, and the
ECO's view checks fail only there, so ``make signoff`` ends::

    make signoff: failed in check-supply eco2-signoff
