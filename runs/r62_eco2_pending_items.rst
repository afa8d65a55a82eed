==========================================================
r62: release 2.4's sign-off with the pending rows narrowed
==========================================================

The pending list keyed release 2.4's goals row and both mutants rows to
whole checks, so a miss of any other goal or of the control draw would
have passed the release run as open. Commit 845d412 keys each row to the
one item that it covers: ``teignmouth_hdr_165_eco2:goals:cells_added`` and
``mutants:all`` (sign-off's name for the general draw, as its reports
print it, ``fail all: ...``) for both configurations.

We ran the ECO's sign-off on that commit's files, in a separate worktree
with its own build folder (sign-off 1.6d, 15 cores, beside other runs):
``make final`` for release 2.3, ``make check-release-def``, ``make
eco2-src eco2-final eco2-synth``, then ``signoff run
signoff/teignmouth_hdr_165_eco2.toml``. The whole chain took 37 minutes
39 seconds.

- Release 2.3's final DEF was rebuilt byte for byte (5e5243b4) from an
  empty build folder.
- The verdict::

      OPEN  mutants      1 of 2 items passed, 464 s
              fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: ...]
      OPEN  goals        10 of 11 items passed, 0 s
              fail cells_added: 2 (at most 0) [open: tool: ...]
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF OPEN teignmouth_hdr_165_eco2 (not signed off): 28 passed; open: mutants, goals; not applicable: lock, rebuilt, levels, faults

- The figures equal run r61's: setup +0.21319 ns, hold +0.068051 ns,
  194.44 mW, 3408 clocks of latency, 2 pixels a clock.
- ``make check-supply`` on the ECO's sign-off files fails as before, on
  its ``tool:`` row alone: Metal1 segments up to 128.7% (VDD_HDR) and
  215.2% (VSS), the TopMetal1 tap link 110.6%, followpins 38.1% and
  47.6% by the rail bound.

Not checked here: the lock check was not applicable in the worktree,
which has no locked files beside it (the locked files are unchanged since
run r61), and the rest of ``make eco2-signoff`` (the ECO's paths, the DEF
comparison, the one-step proof, the views) was not run again, since only
the pending list changed.
