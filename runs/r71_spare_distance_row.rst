=========================================================
r71: the floorplan check's spare_distance row, bounded
=========================================================

Commit 1769c9d limits what a ``spare_distance`` row of
``signoff/pending`` lets pass in ``scripts/check_floorplan.tcl``. The row
now opens with its place, its count of cells beyond that place's bound
and its worst distance (``outside the tiers, 93 cells, up to 229.0 um:``).
The check passes a place's miss only when a row names that place and the
layout has no more cells beyond the bound and no farther cell than it
states. It fails a miss at a place that no row names, a row that it cannot
read and a row under which nothing misses.

The check ran at that commit on release 2.5's final layout (final DEF
eac82ea3, run r68's) and on its placed layout, with the committed row and
with five copies of ``signoff/`` whose row was changed. Each run took
16 seconds on 2 threads::

    row                                    final layout            lines
    committed                              passes (0 failed)       note: ... 229.0 um ... (100122 cells, 93 beyond 200 um,
                                                                   93 beyond the bound of 200 um); signoff/pending lists
                                                                   outside the tiers 93 cells up to 229.0 um
    92 cells                               fails (1 failed)        FAIL: ... beyond what signoff/pending lists outside the
                                                                   tiers 92 cells up to 229.0 um
    up to 228.9 um                         fails (1 failed)        FAIL: ... beyond what ... 93 cells up to 228.9 um
    in the strip                           fails (2 failed)        FAIL: switched cells outside the SRAM tiers ...;
                                                                   FAIL: always-on cells in the strip ... but none is
                                                                   beyond the bound
    opening without place and figures      fails (2 failed)        FAIL: spare_distance row of signoff/pending read ...;
                                                                   FAIL: switched cells outside the SRAM tiers ...
    no row                                 fails (1 failed)        FAIL: switched cells outside the SRAM tiers ...

On the placed layout the committed row passes, with 91 cells beyond the
bound (97,365 cells outside the tiers), up to 229.0 um. The channels'
worst distance is 201.8 um against their bound of 210 um and the strip's
161.6 um, as before. No layout was run, and release 2.5's figures stand.
