=========================================
r16: make signoff from a clean checkout
=========================================

We cloned commit 517beb1 into an empty folder and ran ``make signoff``
there with an empty HOME, on 15 cores. It synthesized the RTL, built the
layout through the fill and the GDS, ran the whole sign-off command, the
project's own checks and the hand-off views in 38 minutes. The final DEF
equals r14's byte for byte (checksum d7006a6c in the sign-off report).

::

    OPEN  mutants      1 of 2 items passed, 284 s
    OPEN  drc          3 of 4 items passed, 1761 s
    SIGNOFF OPEN teignmouth_hdr (not signed off): 27 passed; open: mutants, drc;
        not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone that stands alone, and
passed in the working copy in r14. The figures equal r14's: setup
+0.308 ns, hold +0.054 ns, drop 1.240% (VSS), 182.41 mW.

=============================== ==========================================
own check                       result
=============================== ==========================================
domain boundary, self-test      pass, and fails its faulty netlist
scan shift, ten chains          pass, 5,604 bits a chain at 40 ns
four-state reset                pass, 213 looks
power-down, eight lines, wake   pass, 24,576 pairs
memory test on the netlist      pass, and fails with one stuck cell
hand-off views                  pass, worst 3.7 ps against flat timing
supply current density          fails on the Metal1 rows of the current
                                files (``tool:`` row); rail bound 50.6%
=============================== ==========================================

``make signoff`` exits 1 because the supply check fails, as listed.
