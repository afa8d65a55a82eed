===========================================================
r65: review of release 2.5's control, its mends and layouts
===========================================================

Review
======

The control of commit 85101d8 (with the docs of cdd7bd2) had a review of
its own, on the specification, the interface and directed simulations of
the RTL, with a synchronizer's first stage forced to resolve a cycle late
where the documents allow it. It reported four serious and four minor
faults (design review, findings CR-1 to CR-8). The serious ones:

- A ``pi_sof`` on the third clock that takes ``pi_*`` after ``pix_rst_n``
  was taken as HDR while the switched reset, which now releases from its
  synchronizer two clocks later, held the core: 0 of 8192 pairs, and
  ``frame_in_flight`` held every later power-down and test (CR-1, CR-2).
- The power control's record of the request seen low in ON was set when
  the request returned within two pm_clk cycles before ``pm_hdr_ack``
  rose, while pix_clk kept the block on; a later ``pix_rst_n`` powered it
  down against a high request (CR-3).
- With a late synchronizer, a frame on the first edge after ``pm_rst_n``
  falls ends with no pair (CR-4, left as the documents now state).

Mends (commit 6a035a7): HDR frames and the test's start also need the
switched reset released, and the stop is kept in a pix_clk copy fed by
synchronizers of its own and cleared only by both resets together; the
power control's record and its crossing are gone. The review's directed
cases then gave whole frames on edges 5 and 6 after ``pix_rst_n``, the
drained report on the sixth edge, and no power-down at a later
``pix_rst_n`` after the wake race. The bench gained ``pix_reset_sof`` and
``wake_return`` (patches/04), each failing on the RTL before the mends
(26 and 10 check errors) and passing after.

Writing the test-mode variant of ``request_return`` showed one more fault:
in test mode the held copy's reset followed ``pix_rst_n`` alone, so the
waiting power-down never completed (34 check errors). The variant runs on
the test_mode run (patches/05, commit 973bf41). In test mode the drained
report comes on the fourth edge after ``pix_rst_n``, since ``pi_*`` is
taken from the first. The copy's reset is both resets together in test
mode as well, past its synchronizer (run r66 gives what that asks of the
scan_shift constraints).

Layouts
=======

The RTL before the test-mode mend gave a clean layout (+0.243 ns on the
flow's extraction of the third round's input, 3,623 tracks of
overflow). It was not
signed off, since the RTL changed again.

The final RTL's layout (``make final``, 8 threads) went wrong in the
first ECO round, whose setup repair ran on a routed layout that already
read +0.124 ns on the extraction:

=============================  =============================  =====================
first round's setup repair     repair's own reading           after routing (router)
=============================  =============================  =====================
default moves                  +0.124 to -1.417 ns, 2,915     -3.242 ns
                               inverter pairs, 2,206 sized
without buffering              +0.124 to -0.074 ns, 100       -0.045 ns
                               buffers, 2,147 sized
sizing and pin swaps alone     +0.124, no change              +0.211 ns
=============================  =============================  =====================

In the first two the repair's fourth step made the slack worse and the
repair kept it. Commit 69af95e limits setup repair in every round to
sizing and pin swaps. The three rounds then read, on the flow's
extraction of each round's input, +0.124, +0.131 and +0.126 ns, and the
final DEF's checksum begins eac82ea3 (run r66 signs it off).
