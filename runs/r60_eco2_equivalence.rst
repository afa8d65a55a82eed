=========================================================
r60: ECO 2's equivalence after the CI miss, and retries
=========================================================

What failed
===========

CI on commit de54c25 (``make ci`` from a clean checkout) failed after
4,936 s in ``eco2-equiv``, the project's one-step proof of release 2.4's
final netlist against the patched RTL, on eight threads::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 3 compare points are not decided: _4446_[27]@1, _4447_[24]@1, _4447_[25]@1

The open points are the solver's ``a_high_6`` and ``a_low_6`` words (the
split products of its wide multiplications). Everything before it in
that CI run passed.

One-step proof: how its time spreads
====================================

The same job, on the same inputs (release 2.4's ``final.v`` and the
patched RTL's reference), was run again on this machine (15 cores, each
run alone unless stated):

=============================  =======  ======================================
threads, hints                 result   wall time
=============================  =======  ======================================
8, none (runs r56, r59)        pass     228 s, 491 s
8, none                        open     1,800 s (64 points, among them the
                                        divider's ``product_low_5``)
8, none, CI run above          open     3,600 s (3 points)
8, release 2.3's stages        pass     549 s (the ladder left 229 points
                                        open, the ECO's offset and slope
                                        words among them; the plain search
                                        decided)
8, stages of the synthesis     pass     168 s (the ladder left 4,654 points
built alike (below)                     open; the plain search decided)
4, none                        pass     290 s
4, none                        open     stopped at 1,800 s
2, none                        pass     405 s, 638 s
1, none                        pass     977 s, 997 s (side by side), 631 s
                                        (beside the runs on 2 and 4 threads)
=============================  =======  ======================================

The three one-thread runs wrote the same log lines and verdict; their
time and memory differ (631 to 997 s, 1.4 to 3.6 GB), so the search is
not bound to repeat exactly on one thread either, but it passed in each.
A certificate kept with ``--keep`` grew past 540 MB before that run was
stopped, too large to commit for a check without search.

Synthesis built like release 2.3's
==================================

The patched RTL's plain synthesis draws every unit anew (101 more
regression cells than release 2.3's), and sign-off's equiv leaves one
register of it undecided against the layout's netlist: the multiplier
bit ``u_core.u_regression.g_pixel[1].g_tap[16].u_lane.product[21]``
(run r56; again here, ``signoff run --only equiv``, 151 s).

Synthesis can build operators and registers as an earlier run's record
of choices tells. Release 2.3's synthesis script was run again with that
record written at its end; its netlist is release 2.3's byte for byte
(``cmp``), and the patched RTL was then synthesized with the record:
232 of 242 operators were built alike, 100,402 cells. The two runs took
20 and 17 s. On that synthesis:

* sign-off's equiv on release 2.4's final netlist: **PASS, 6 of 6 items,
  75 s** (and 60 s in the CI target below);
* sign-off's rtl on it: **PASS, 7 of 7 items, 615 s**, with sign-off's note
  that 2,083 of 37,099 compare points rest on 20,000 random cycles;
* the project's first step, the synthesis against the patched RTL guided
  by its stages: EQUIVALENT in about 20 s;
* the project's second step, the synthesis against the final netlist:
  INCONCLUSIVE after 602 s, 384 registers without a partner (the two new
  flops, which are spare cells under their own names, among the first),
  and the same lane's ``product[21]`` to ``product[24]`` undecided.

So the ECO's synthesis is now built alike (commits e65ff67 and a63e39f),
sign-off's equiv passes on it and its ``tool:`` row is removed. CI proves
the ECO in two steps, sign-off's equiv and the project's first step,
which took 93 s together; the one-step proof runs on one thread in the
ECO's sign-off (``make eco2-signoff``), with its budget of 3,600 s. The
rerun of release 2.3's script is seen to fail its byte-for-byte test on a
netlist of another synthesis: ``cmp`` of the ECO's synthesis against
release 2.3's reports "differ: byte 4816, line 318".

Retries of the ``tool:`` rows (sign-off 1.6d)
=============================================

* ``teignmouth_hdr_165_eco2:goals``: ``signoff run --only frozen`` passes
  10 of 10 items (187 s) and its figures read ``cells_added`` 2,
  ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 and
  ``nets_rerouted`` 135, as in run r57. The row stays.
* ``supply_check``: ``signoff run --only ir`` on release 2.4 passes 3 of 3
  items (622 s); the project's supply check on its current files reads
  the Metal1 segments at up to 128.7% (VDD_HDR) and 215.2% (VSS) and the
  TopMetal1 tap link at 110.6%, as in run r59. The row stays.
* ``teignmouth_hdr_165_eco2:equiv``: closed, above.
