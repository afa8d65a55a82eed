=============================================
r63: release 2.5's first layout and its setup
=============================================

``make final`` from an empty build folder on the sources of commit
82802fb (ECO 2's rule in the RTL, the first control fixes, the clock
report's window from the period), 8 threads, 9 minutes 52 seconds, then
``signoff run --only slack,electrical`` and ``--only
lock,design,bench,coverage,mutants`` on it.

The function checks passed, and the mutant score rose over the bar:

- bench 16 of 16, coverage passes, 3408 clocks of latency, 2 pixels a
  clock;
- mutants: 26 of 30 in the general draw (86.7%, bar 85%) and 17 of 20 in
  control. Survivor 15 of earlier releases (``hdr_frame`` never reset) is
  caught; 1, 2, 4 and 19 remain. The ``mutants:all`` pending row failed
  as a row under which nothing fails, so commit b7faef5 removed it.

The layout missed setup at sign-off::

    fail setup/hdr_on/slow_1p08V_125C: -0.41445 ns (at least 0), u_core.u_window.u_row_control.line_clock[14]$_DFF_PN1_/Q to u_core.u_tensor.current[25]$_DFF_P_/D; 2 of 24278 endpoints miss, by 0.549 ns in all
    figures: period_ns=6.06 setup_slack_ns=-0.41445 hold_slack_ns=0.044531

The flow's own reading of the same path after the second ECO round was
-0.055 ns, and the extraction of the first round's result (before the
second round) read -0.053 ns. The path runs from the tensor store's read
select at y = 340 um up to the tensor unit's select (``_08488_``, an
a22oi at y = 722 um, beside the store's upper read) and back down to
``current[25]`` at y = 200 um, across the tensor SRAM tier twice. The
second round's slew repair broke the return net with a buf_4
(``load_slew174937``), placed by the repair's wire estimate. Routed, the
net detours round the tier: 255 fF before the buffer and 213 fF after it
at sign-off, where 0.70 ns of the buffer's delay and 0.13 ns of wire
remain. The second failing endpoint, ``above[25]`` (-0.135 ns), shares
the select.

Global routing reported 4,697 tracks of overflow against the reserved
capacity (release 2.3: 3,055), most of it in the pin channels; detailed
routing ended with 0 violations. Fast hold was +0.0445 ns (scan_shift,
the pm_clk reset synchronizer's removal; release 2.3: +0.068 ns).

The fix is a third ECO round on the second round's routed result,
extracted as sign-off extracts it, that only sizes cells (run r64): a
buffer's wire is then measured, not estimated. The final DEF of this
layout was not kept.
