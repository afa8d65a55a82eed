======================================================
r52: make signoff from a clean clone of 1123c48
======================================================

``make signoff`` from a clean clone of commit 1123c48 with an empty HOME,
on 15 cores (34 minutes 35 seconds). The flow rebuilt run r51's layout
byte for byte (final DEF checksum 5e5243b4), and sign-off 1.6d gave::

    OPEN  mutants      1 of 2 items passed, 312 s
    PASS  lvs          10 of 10 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1160 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 29 passed; open: mutants

Every figure equals run r51's. The project's steps then passed but for
two: ``check-supply``, on its ``tool:`` row as in run r51, and ``make
handoff``::

    Warning 101: read_views.tcl line 1, object 'NULL' not found.
    read_views: 2159 drivers without parasitics, 0 of them loaded, 0 partly annotated
    read_views: PASS timing
    read_views: FAIL the reader reported the lines above
    make signoff: failed in check-supply handoff

The views check looks up the loads of every driver that the SPEF leaves
unannotated, and the timing reader warned once on each of the 2,147 open
outputs of the spare cells, which have no net. A warning fails the check,
so the six timing views failed, and the hand-off's supply report, IR
copy and manifest were not written. Nothing in ``make ci`` reads the
views, so CI on the same commit had passed. Commit 7cc0546 skips a
driver without a net before its loads are looked up. On this run's
views the six timing reads then passed with no warning, the bad cases
(a wrong period and a wrong reference pin) still failed, and ``make
read-views test-read-views`` ended with status 0.

The domain netlist comparison, the power-intent check and its bad cases,
the boundary check on both netlists with its spare cases, the netlist
simulations and the final floorplan check had passed in this run before
the views were read.
