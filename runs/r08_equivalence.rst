==============================================
r08: equivalence of the routed netlist and RTL
==============================================

CI proves the routed netlist against a reference written from the RTL,
with the synthesis stages as hints, scan enable held low and the scan
outputs taken off both designs (``make equiv``). At full size the proof
has not given an answer.

=========================================== ============ ============================================
job                                         wall (s)     verdict
=========================================== ============ ============================================
CI job, registers free, 8 threads           1679 of 1800 no answer: no relation between the registers
                                                         found; 105 golden registers without partner
registers paired                            about 60     no answer: a register pin rests on a
                                                         register with no partner
search moved                                about 60     no answer: the registers did not move like
                                                         gates
unset_registers chosen_after_reset          1456 of 1500 no answer: no relation found
=========================================== ============ ============================================

All four ran on the routed netlist of commit 353996f, from a clean clone.
Sign-off's own equiv check proves the routed netlist equal to the
synthesized one, so the open part lies between the RTL and synthesis,
which is also where sign-off's rtl check finds 364 registers whose next
states differ (the regression lane flags and weights first). We take the
two together as the next work: find which registers synthesis copied or
dropped (the solver's unread product bits are one known case), and, if
that is not enough, prove the block unit by unit.

Until then CI lists the undecided proof under ``rtl_equivalence`` in
signoff/pending and fails on any difference that the proof finds.
