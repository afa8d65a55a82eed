===========================================================
r39: release attempt with the r38 grid, and a false ir-maps
===========================================================

``make signoff`` from a clean clone of commit 5bd1210 with an empty HOME,
on 15 cores, with ``make ci`` from another clean clone of the same commit
beside it. It rebuilt run r38's layout (final DEF checksum f6684afb, the
same as r38's and as the CI run's) and ran the whole sign-off and the
project's checks in 31 minutes 21 seconds::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    ir_maps: VDD_HDR share: 1.163% at 1.25 times, at most 1.39%: pass
    ir_maps: VSS share: 1.344% at 1.25 times, at most 1.49%: pass
    check_supply: FAIL
    make signoff: failed in check-supply ir-maps (shares of the drop)

Both shares pass, yet ``make signoff`` marked ir-maps failed. It looks for
a line ``ir_maps: FAIL`` in the hand-off's ``ir_maps.rpt``, and that file
also holds the IR summary's self-test, whose bad case prints exactly that
line on purpose. In release 2.0's run (r35) the real VSS miss printed the
same line, so the fault did not show. The self-test now prints its bad
case's lines behind a prefix (commit a87dd07), and run r40 repeats the
release from that commit.

Every other figure of this run is the one that r40 gives for release 2.1,
on the same layout. ``make ci`` passed beside it in 10 minutes 40 seconds,
with apt's install and an empty HOME, the routed netlist proved equal to
the RTL.
