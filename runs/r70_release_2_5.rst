======================================================
r70: release 2.5, make signoff from a clean clone
======================================================

``make signoff`` from a clean clone of commit 28627ce with an empty HOME,
on 15 cores beside a CI run (``.ci/run``, 23 minutes 17 seconds, which
passed). The clone stood beside the locked files, so the lock check ran.
The whole run took 52 minutes 20 seconds.

- The flow rebuilt run r68's layout byte for byte (final DEF eac82ea3).
- Sign-off 1.6d::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  slack        63 of 63 items passed, 394 s
      PASS  lvs          10 of 10 items passed, 1281 s
      PASS  drc          3 of 3 items passed, 1364 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS teignmouth_hdr_165: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Its figures equal run r68's: setup +0.12891 ns, hold +0.084234 ns,
  194.69 mW, 100,416 synthesized cells, 6,813,100 um of wire.
- The project's checks: the reset order monitor (and its bad case), the
  domain boundary on both netlists, the floorplan with ``spare_distance``
  listed (93 cells, up to 229.0 um), the worst paths, the scan,
  four-state reset, power-down and memory-test simulations with their bad
  cases, and the one-step proof of the final netlist against the RTL
  (EQUIVALENT, 533 s on one thread) passed.
- The hand-off views were written and read: the views check passes
  (worst model difference 3.3 ps), the domain netlist connects as the
  flat one (120,022 cells), the power intent reads clean, every view is
  read by its reader, and the IR maps give VDD_HDR 1.163% and VSS 1.126%
  at 1.25 times, within the block's shares. ``manifest.sha256`` lists
  the views.
- ``check-supply`` fails on its ``tool:`` row alone, so ``make signoff``
  ends::

      make signoff: failed in check-supply

The one-step proof took 415 s in run r68, 616 s in run r69 and 533 s
here, on one thread, beside other runs.
