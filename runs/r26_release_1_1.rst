=======================
r26: release 1.1
=======================

``make signoff`` from a clean clone of commit c8edde1 with an empty HOME,
on 15 cores, took 64 minutes 24 seconds. It rebuilt the frozen design from
synthesis to GDS, checked its layout against release 1.0's::

    build/teignmouth_hdr/final.def: OK

ran the frozen design's sign-off, scripts and hand-off, then made ECO 1
and ran the same on it. The verdicts::

    SIGNOFF OPEN teignmouth_hdr (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN teignmouth_hdr_eco1 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

The frozen design's verdict is release 1.0's. Every ECO figure equals run
r25's but the simulator's time, and the ECO's final DEF has the same
checksum (cf54c3af), so the before-and-after table of r25 stands for this
run. ``record`` passed against the figures that r25 wrote.

On the ECO layout the project's scan shift through all ten chains (5608
bits each, the new lengths read from the ECO's stitching report),
four-state reset, power-down with the rail off for eight lines and wake,
memory test, domain boundary, domain netlist, power intent and views
checks passed, and each failed on its bad case. Every view was read by
its reader (GDS in KLayout, LEF in OpenROAD, twelve timing reads in
OpenSTA). ``make signoff`` ended with an error because the supply check
fails on the current files' Metal1 rows on both layouts, the ``tool:``
rows ``supply_check`` and ``supply_check_eco1``.

Found after the run
===================

The IR summary that the run wrote into the ECO's hand-off folder named
the DEF checksum of the frozen start (d8f16042), which the ECO's sign-off
report also lists, and an empty commit. Commit 547440b fixes the script,
which now requires the drawn DEF among the run's inputs, and
``doc/release_1_1/ir_drop.rst`` is the summary regenerated from this run's
own files (DEF cf54c3af). The other hand-off files are not affected.
