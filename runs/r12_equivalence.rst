==================================================
r12: equivalence of the routed netlist and the RTL
==================================================

We took up the ideas that r10 left open, on netlists rebuilt from commit
fcc99e7 in a fresh build folder: the synthesized netlist (98,239 cells,
11,646 registers, the same byte for byte as the stored one), the routed
netlist (113,968 cells) and the netlist after the ECO (114,297 cells).
Every job ran on four threads. The routed netlist is now proved equal to
the RTL, in under a minute, by way of the synthesized netlist.

Unknowns as don't-care
======================

The reference holds eight unknowns. Seven are the default arms of the
multiplexers that it builds for case statements, in the BIST controller
and the always-on control. We read one of them (the BIST background bit):
the enable around it passes the multiplexer only when one of its selects
is on, so the unknown can never be seen. The other six were not read. The
eighth is the solver's reciprocal-root table read past its end, for
indexes that normalization should never give, where simulation gives x
and synthesis any value.

With the unknowns left free, the netlist must agree for every value that
each one may take. On the synthesized netlist that job's first sweep
reported one output as different and then searched for a relation between
the registers until its budget ran out, with 51,118 compare points
undecided by the stage hints, as in r10. With the unknowns taken as
don't-care, the first sweep found no difference and the proof passed in
21 s. The registers without a partner that r10 lists (70 divider bits in
the reference, 11 flags in the netlist that only an assertion reads) are
still there, so they did not block the proof.

The same job proved the routed netlist in 212 s and, run again, 259 s.
On the netlist after the ECO, which has 329 more cells, most of them
buffers, and some resized ones, it passed once after 1,034 s and ended
without an answer at 1,190 s of 1,200 the next time, with 20 compare
points open in the data of ``g_sum[0].u_divider.delta_2``.

Two steps
=========

Rather than run synthesis's first word-level stage as the middle point,
we used the synthesized netlist, which the proof above reaches in 21 s.
The second step proves the layout's netlist against the synthesized one.
Both steps make the same claim (each power-up of the later design acts as
one of the earlier, from the same reset, with scan enable held low), so
the two together carry it from the RTL to the layout. ``make equiv`` now
runs both on the routed netlist, with a budget of 600 s each.

============================================== ================ ===================== ====================================
job                                            netlist          wall (s)              verdict
============================================== ================ ===================== ====================================
direct, unknowns free (r10's job)              synthesized      587 of 600            no answer, no relation found
direct, unknowns as don't-care                 synthesized      21                    proved
direct, unknowns as don't-care                 routed           212, 259              proved, proved
direct, unknowns as don't-care                 after the ECO    1,034; 1,190 of 1,200 proved; no answer, 20 points open
two steps, ``make equiv``                      routed           37 to 49 (four runs)  proved each time
two steps                                      after the ECO    32                    proved
============================================== ================ ===================== ====================================

In the two-step runs the first step took 16 to 21 s and the second 14 to
19 s. The whole of ``make equiv`` took 47 and 49 s in the two runs that
also redid synthesis, because its settings file changed. The checker
dropped the four decap cells of the routed netlist and let off its eight
antenna diodes, which only load a net.

Faulty netlists
===============

To see that the new jobs do not pass a faulty netlist, we changed one
cell at a time and ran them again:

=============================================== ============================ ========== ==============================
change                                          job                          wall (s)   verdict
=============================================== ============================ ========== ==============================
solver XOR made XNOR, synthesized netlist       direct, don't-care, 600 s    511        no answer, no relation found
lane NOR made OR, synthesized netlist           direct, don't-care, 300 s    286        no answer, no relation found
configuration NAND made AND, synthesized        direct, don't-care, 300 s    285        no answer, no relation found
solver XOR made XNOR, netlist after the ECO     two steps, 300 s each        268        first step proved; second no
                                                                                        answer, the changed cell named
                                                                                        as the suspect
=============================================== ============================ ========== ==============================

No fault passed, but none was reported as a difference either: with free
registers a fault ends as no answer. A proof without an answer must
therefore fail CI, so the ``rtl_equivalence`` row leaves
``signoff/pending``.

On the r11 layout
=================

The runs above are on the layout of fcc99e7. On the layout of run r11
(16 um straps, commit d293b0e, with these equivalence commits on top),
``make equiv`` at four threads proved both steps on the routed netlist:
the reference against the synthesized netlist, then the synthesized
netlist against the routed one, the second in 15 s. That make run also
redid synthesis and the layout from the floorplan, 4 min 46 s in all.

CI, which runs the jobs at eight threads, proved both steps on the r11
layout's routed netlist from clean clones of e35eade and ea4ec05, and the
sign-off command's own equiv check passed on that layout (run r11, on
e35eade).

Not run
=======

- A proof unit by unit, which the two steps made unnecessary.
