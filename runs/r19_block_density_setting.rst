=======================================================
r19: density rules left to the chip, scan enable timed
=======================================================

Run r16 ended ``SIGNOFF OPEN`` on two items, the mutant score and the
kit's TopMetal2 density rule (TM2.c). TM2.c asks for 25% TopMetal2 over
the whole die, while TopMetal2 belongs to the chip by the specification,
so no layout of this block can meet it. The kit's density rules are
chip-wide, and a plain block's sign-off leaves them out. We returned
``[decks] density`` to that setting, with the reason beside it, kept the
metal fill on Metal1 to Metal5, and moved the densities of run r14 and
what the chip must add into the integration notes. In the same commits
scan_en became free in scan_shift (run r18).

The run was ``make signoff`` from a clean clone of commit 0bd964d, with an
empty HOME, on 15 cores: 33 minutes 38 seconds. The layout came out the
same as in r16 (DEF checksum d7006a6c).

::

    PASS  drc          3 of 3 items passed, 1442 s
    PASS  lvs          10 of 10 items passed, 1337 s
    OPEN  mutants      1 of 2 items passed, 324 s
    FAIL  record       16 of 18 items passed, 0 s
    SIGNOFF FAIL teignmouth_hdr (not signed off): 27 passed; failed: record; open: mutants

The record check failed on two figures that the scan_en change moves, as it
should: 20 exceptions in place of 21 (the case analysis on scan_en is
gone) and 90,975 timed endpoints in place of 79,324 (every path from
scan_en in scan_shift). runs/signoff.csv now holds the new figures
(commit 6a79fa7).

============================== ============= =============
figure                         r16           r19
============================== ============= =============
verdict                        OPEN          FAIL (record)
drc                            open (TM2.c)  pass
setup slack, slow (ns)         +0.308        +0.308
hold slack, fast (ns)          +0.054        +0.054
timed endpoints                79,324        90,975
static drop, worst rail        1.240% (VSS)  1.240% (VSS)
power at the workload          182.41 mW     182.41 mW
============================== ============= =============

The project's own scripts ran as in r16: the domain boundary, the
netlist simulations and the views check passed, each with its bad case
failing, and the supply check failed on the Metal1 rows of sign-off's
current files (the ``tool:`` row), with the rail bound passing. The bench
changes of the mutant work were not yet in this run.
