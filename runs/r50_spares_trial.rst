==================================================
r50: first sign-off of a routed layout with spares
==================================================

``make final`` at commit 7fa485f (run r49's placed layout, then the flow
of release 2.2), and ``signoff run`` with sign-off 1.6d on 8 cores (22
minutes). The flow took 12 minutes from the spare stage to GDS. Every
stage's save found the 2,503 spares unchanged. The verdict::

    OPEN  mutants      1 of 2 items passed, 352 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1314 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.20563, recorded as 0.34046 (within 0.121)
    SIGNOFF FAIL teignmouth_hdr_165 (not signed off): 28 passed; failed: record; open: mutants

Every other check passed, slack, clocks, constrained, grid, lvs, power and
ir among them. The record check compares the run with release 2.2's
figures in ``runs/signoff.csv`` and failed on the setup slack alone.

What it showed
==============

- Global routing overflowed 3,055 tracks against the reserved capacity,
  114 fewer than release 2.2 (3,169), with 1,526 of them in the pin
  channels (1,854 in the trial with 84 grid modules). Detailed routing
  ended with 0 violations.
- Setup at the slow corner was +0.206 ns (release 2.2: +0.340 ns), on the
  tensor unit's ``w12[17]`` from the window's ``pass_flags[34]``, a
  path of 26 cells from the launching flop's output to the capturing
  flop. The ECO's own timing read it at +0.266 ns.
- Hold was +0.068 ns (scan_shift, removal of the pm_clk reset
  synchronizer; release 2.2: +0.079 ns). Power in the window was 194.37
  mW (195.95 mW).
- The drop at 1.25 times the window's power was 0.961% on VDD_HDR and
  1.132% on VSS, within the shares of 1.39% and 1.49% (release 2.2: 1.122%
  and 1.268%).
- The second ECO round's power recovery took back every step again::

      [INFO RSZ-9930] The repair is taken back (WNS -0.103, TNS -1.6, area -0.2%): it saved no area, or it cost slack.

  and the hold repair that follows it found nothing to mend. As on runs
  r44 and r48 it gained nothing, so it is dropped from the flow (commit
  6234320), and the flow runs its hold repair once a round as before.

Dropping the recovery changed the routed layout (run r51): the recovery's
trial cells shift the numbering of later buffers, and the second round
then repairs a slightly different set of endpoints. Run r51 is therefore
a new sign-off with ``--record``.
