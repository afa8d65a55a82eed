====================================
r13: hand-off views and sign-off run
====================================

The Makefile built no hand-off views until now. ``make handoff`` now
writes them from the final layout and the sign-off run's extraction, and
``make signoff`` ends with it. We ran ``make signoff`` on commit 65e81c2,
whose only change to the layout's inputs is the clock file, where the
port drivers are now skipped when a timing view is written. The layout
came out the same byte for byte as r11's (the final DEF's checksum in the
sign-off report is af35318f for both).

Timing views, one corner a session
==================================

Each Liberty model is written in a session of its own, with only its
corner's libraries and SPEF loaded. To see what that avoids, we wrote the
hdr_on fast model once in a session with both corners loaded, asking the
writer for the fast corner. Its clock-to-output arcs were the fast ones,
but its minimum periods were the slow corner's:

========= ======================= ===================== ======================
clock     slow model (ns)         fast model, own       fast model, both
                                  session (ns)          corners loaded (ns)
========= ======================= ===================== ======================
pix_clk   6.351                   2.684                 6.351
pm_clk    4.464                   2.351                 4.464
========= ======================= ===================== ======================

The first version of the views check compared only clock-to-output arcs
and passed that model. It now also wants both minimum periods shorter at
the fast corner, and it failed that model with "minimum period of pix_clk
no shorter at the fast corner (6.351 against 6.351 ns)". Its self-test on
``tests/cases/views_faults`` finds a missing pin, an arc no faster at the
fast corner, a period no shorter, a missing clock and a model that differs
from the flat arrival.

Each Liberty session also writes the flat arrivals at the outputs,
without derates, and the check reads the model's clock-to-output at the
SDC's load beside them. The first comparison looked the tables up at the
external 20 fF alone and missed by up to 351 ps, on po_data[0], pm_hdr_ack
and scan_out[9]. Their tables start at the output pin's own capacitance
(80 fF on po_data[0]), which is the block's wire on that output, so the
whole load is that plus the external one. Read so, every arrival agrees:

========== =================== ==================== =====================
mode       arrivals compared   worst, slow (ps)     worst, fast (ps)
========== =================== ==================== =====================
hdr_on     112 at each corner  3.7                  1.7
hdr_off    96 at each corner   2.7                  1.2
scan_shift 112 at each corner  3.7                  1.7
========== =================== ==================== =====================

With the 5% derate left in, po_data[39] read 3.069 ns flat against 2.915
ns in the model, so the models hold no derate. The check allows 10 ps or
1%.

The models leave out the exceptions that name an end point, which here
are the max-delay bounds and hold false paths into the synchronizers (see
``tools/README.rst``), so they are pessimistic on those paths only.

========== ====== ======================== ===========================
mode       pins   clock-to-output arcs     slowest arc, slow / fast (ns)
========== ====== ======================== ===========================
hdr_on     102    56                       3.824 / 1.674
hdr_off    102    48                       3.021 / 1.311
scan_shift 102    56                       3.825 / 1.674
========== ====== ======================== ===========================

Each of the nine sessions (six models, three SDC files) took about ten
seconds on two threads, and all of them ran within about five seconds of
wall time, six at a time. The LEF abstract and the OpenROAD reader took
the models and the abstract without an error (a read of all six models
and the LEF in one session, 114 pins on a 2709.6 x 1693.44 um block).

Sign-off run
============

``SIGNOFF OPEN teignmouth_hdr (not signed off): 29 passed; open:
mutants``, in 24 minutes for the whole of ``make signoff``. Its figures
equal r11's: setup +0.308 ns, hold +0.054 ns, drop 1.240% (VSS), power
182.41 mW, 98,219 synthesized cells, DRC and LVS clean. The record check
passed against ``runs/signoff.csv``. The netlist simulations, the
boundary check and the views check passed. The supply check failed as in
r11, on the Metal1 rows only.

Supply current files, tried again
=================================

The sign-off command is still version 1.6d, as in r11. Its current files
for this run again hang many cells' current on single Metal1 nodes, up to
655 uA on VDD_HDR against a largest cell of 78 uA, and read 180.6%
(VDD_HDR) and 243.4% (VSS) of the LEF limit on Metal1. The ``tool:`` row
stays, with the rail bound of the supply check standing in (followpins at
most 50.6%, cell supply pins 29.9%).

Antenna probe with diodes not counted
=====================================

A stricter copy of the kit's antenna deck, which counts no diode, ran on
the r11 GDS (with the SRAMs merged) outside the repository, in 25
minutes. It reported no violation. The sign-off command's antenna check
also passes. The probe is not part of ``make``.

Not run
=======

- A comparison of the models' input setup and hold checks with the flat
  timing, which the check leaves out. Only the outputs are compared. By
  hand, for pi_data[0] at the slow corner, the model's setup (-0.579 ns,
  both slews zero) is 0.13 ns above the flat figure (data delay plus the
  register's setup less the capture clock's latency, -0.709 ns), and its
  hold 0.045 ns above, both on the safe side. Why they differ was not
  traced.
- A place-and-route trial of the LEF abstract in a parent design.
