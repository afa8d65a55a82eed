============================================
r15: timing models without derate on inputs
============================================

The r13 models held the 5% derates on their input checks but not on
their output arcs. r13 had compared only the outputs, and read by hand
one input (pi_data[0], slow corner), whose model setup was 0.13 ns above
the flat figure. Writing the same model once more with the derates
turned off first moved that setup from -0.579 to -0.720 ns, within 11 ps
of the flat figure without derates, while the output arcs did not move.
So the writer derates the checks and not the delays.

The models are now written with the derates turned off, so that the chip
applies its own on-chip variation to every arc and check of the block
alike. The views session also writes each clocked input's setup and hold
against its clock, from a delay of zero at the pin and no uncertainty,
and the views check compares them with the model's first table entry
(both slews zero), within 10 ps or 1% as for the outputs.

Views of the r14 layout (commit 28313e5 plus this change), against the
sign-off run of r14:

========== ======================== ===================== =====================
mode       compared at each corner  worst, slow (ps)      worst, fast (ps)
========== ======================== ===================== =====================
hdr_on     112 outputs, 76 inputs   3.7                   1.7
hdr_off    96 outputs, 60 inputs    2.7                   1.2
scan_shift 112 outputs, 80 inputs   3.7                   1.7
========== ======================== ===================== =====================

pi_data[0]'s setup now reads -0.71956 ns in the model and in the flat
timing alike. The check's self-test gained an input whose flat setup is
0.3 ns off the model, and finds it.

Not run
=======

- The model's checks on the asynchronous inputs (pm_hdr_req, bist_start),
  which have no clocked input delay, and on the resets in hdr_on and
  hdr_off, for which the flat timing gave no path against a clock (why
  was not traced). These are left out of the comparison. In scan_shift
  the resets are compared.
