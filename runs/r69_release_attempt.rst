=====================================================
r69: make signoff from a clean clone of commit d2922fd
=====================================================

``make signoff`` from a clean clone of commit d2922fd with an empty HOME,
on 15 cores beside a CI run (``.ci/run``, 26 minutes 50 seconds, which
passed). The whole run took 49 minutes 30 seconds.

- The flow rebuilt run r68's layout byte for byte (final DEF eac82ea3).
- Sign-off::

      PASS  lvs          10 of 10 items passed, 1286 s
      PASS  drc          3 of 3 items passed, 1391 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS teignmouth_hdr_165: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  with run r68's figures (setup +0.12891 ns, hold +0.084234 ns, 194.69
  mW). The lock check was not applicable, since the clone had no locked
  files beside it; ``signoff lock`` on the working tree passes.
- The reset order monitor, the domain boundary, the floorplan with
  ``spare_distance`` listed, the netlist simulations and their bad cases
  passed, and the one-step proof of the final netlist against the RTL
  ended EQUIVALENT in 616 s on one thread.
- ``check-supply`` failed on its ``tool:`` row, as in run r68.
- The hand-off views were written, but the views check failed::

      build/teignmouth_hdr_165/handoff/teignmouth_hdr_scan_shift_slow_1p08V_125C.lib: setup of pix_rst_n against pix_clk reads 2.189 ns in the model and 0.866 ns flat

  In scan_shift, test mode passes ``pix_rst_n`` through the switched
  reset's synchronizer mux to the frame control's ``core_ready``, so the
  pin reaches data pins as well as clear pins, and the flat timing
  writes one line for each path group. The check compared the model's
  one value with each line; the model's 2.189 ns is the larger line's.
  Commit 28627ce compares it with the larger check (and the later or
  earlier arrival), and the check then passes on this run's views. The
  rest of ``make handoff`` (domain netlist, UPF, the readers, IR maps)
  did not run, so ``make signoff`` ended::

      make signoff: failed in check-supply handoff

Run r70 repeats the release run at commit 28627ce.
