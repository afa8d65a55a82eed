=======================================
r41: time of sign-off's mutant proofs
=======================================

Sign-off replaces a mutant that its proof shows to change no output, and
keeps one whose proof is undecided as a survivor. In run r40 the proofs
of release 1.1's six survivors (1, 2, 4, 15, 19 and 26) ended with empty
logs, so we asked whether they had run out of time and whether the
configuration's ``patience`` (3) sets that time.

We ran ``signoff run --only mutants -j 8`` at commit 53fad91 with a
scratch copy of ``signoff/teignmouth_hdr_165.toml`` whose only change was
``patience = 20``. The copy was not kept.

Results
=======

- The same draw, with the same verdicts as r40: 24 of 30 caught in the
  general draw, one proved equivalent, 17 of 20 in the control draw, in
  128 s.
- Each proof's command line in ``mutants/proofs`` runs under ``prlimit
  --cpu=20``, in r40 and here alike, so patience does not reach the
  proofs.

A few lines of the run::

    FAIL  mutants      1 of 2 items passed, 128 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
            pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 2 set aside)

Decision
========

Patience stays at 3. The six survivors stay listed in ``signoff/pending``
with the reason that each is unobservable at the ports. Whether a longer
proof would decide any of them was not tried, since sign-off keeps the
proof's miter files only for the last mutant.
