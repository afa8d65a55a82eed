=================================================
r10: equivalence of the synthesized netlist again
=================================================

After the RTL changes of r09 we ran the CI proof's job on the synthesized
netlist of commit e032dcb (98,239 cells, 11,646 registers), four threads
and a wall budget of 1,500 s. The routed netlist was not tried: sign-off's
equiv check already proves it equal to the synthesized one, so the open
part is the step from the RTL to synthesis.

The proof again ended without an answer (exit 2) when its budget ran out,
with 51,118 compare points open and no relation found between the
registers. The list of registers without a partner is shorter than in
r08, since the solver's unread product bits and the row control's copies
are gone:

=============================================== ======= ========================================
registers without a partner                     count   cause
=============================================== ======= ========================================
reference, ``g_sum[0|1].u_divider``             70      bits that synthesis drops as unused
``error_low_3[10:0]``, ``product_low_5[7:0]``,          (read from its own record of removed
``product_6[15:0]``                                     registers)
netlist, ``u_tensor.smooth_valid`` and          11      read only by an assertion, so the
``u_solver.valid[1..10]``                               reference drops them and synthesis,
                                                        which keeps registers, does not
=============================================== ======= ========================================

For ``error_low_3`` we read the RTL: it lands on bits 10:0 of the refined
quotient, where both other addends are zero, so it never reaches bits
43:28, the only ones kept. The other two divider groups were not read.

The reference also holds unknown values in a few places: the solver's
reciprocal-root table read past its end, for indexes that normalization
should never give (no run checks that), and seven case statements
without a default. With unknowns left free the netlist must match every
value they may take, which may alone keep the search from a relation.

=========================================== ============ ==============================
job (synthesized netlist, e032dcb)          wall (s)     verdict
=========================================== ============ ==============================
CI job, unknowns free, 4 threads            1485 of 1500 no answer, no relation found
unread registers as spares, three variants  0            job refused: that option needs
                                                         registers with a reset, and
                                                         the datapath has none
=========================================== ============ ==============================

Not run yet, in the order we would take them:

- unknowns in the reference taken as don't-care
- a proof in two steps, the reference against synthesis's first
  word-level stage and that stage against the netlist
- a proof unit by unit, with every unit proved and the interfaces matched

The row ``rtl_equivalence`` in ``signoff/pending`` stays open.
