====================
r21: the closing run
====================

``make signoff`` from a clean clone of commit 7ae22dd, with an empty HOME,
on 15 cores, took 36 minutes 21 seconds. It rebuilt the design from
synthesis to GDS, ran the whole sign-off, the project's own scripts and
``make handoff``. The layout is the same as in r20 (DEF checksum
d8f16042), and so are all 105 sign-off figures but the simulator's time.

::

    PASS  drc          3 of 3 items passed, 1459 s
    PASS  lvs          10 of 10 items passed, 1358 s
    PASS  slack        63 of 63 items passed, 413 s
    OPEN  mutants      1 of 2 items passed, 367 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN teignmouth_hdr (not signed off): 28 passed; open: mutants;
        not applicable: lock, frozen, rebuilt, levels, faults

The mutant score is the one open item: 24 of 30 in the general draw (80%,
bar 85%), with the control draw at 17 of 20. Three attempts in the main
bench left the same six survivors, and ``signoff/pending`` gives each one's
reason. The lock check has nothing to compare in a clone outside the
project's working folder, and passed in the working copy in run r20.

Before and after
================

============================== ================== ==================
figure                         r16                r21
============================== ================== ==================
verdict                        OPEN (2 items)     OPEN (mutants)
drc                            open (TM2.c)       pass, density rules
                                                  left to the chip
scan_en in scan_shift          held at 1          timed: +18.975 ns
                                                  setup, +0.431 ns hold
crossings outside clamps       1 (found later)    0
setup, slow corner (ns)        +0.308             +0.338
hold, fast corner (ns)         +0.054             +0.032
static drop at 1.25 x, worst   1.551% (VSS)       1.541% (VSS)
power at the workload (mW)     182.41             180.49
bench runs                     11                 12 (test_mode added)
mutants                        24 of 30           24 of 30
============================== ================== ==================

Worst paths
===========

``make worst-paths`` lists, from sign-off's endpoint tables, the worst
setup and hold endpoint of each mode at each corner, and the worst on
paths from pi_* and to po_*. Each slack below is the worst of its kind.

========== ====== ======================================================= ===========================================
mode       corner worst setup                                             worst hold
========== ====== ======================================================= ===========================================
hdr_on     slow   +0.338 u_core.u_regression.g_pixel[0].g_tap[18]         +0.317 line buffer SRAM g_slot[3].g_half[0]
                  .u_lane.product[27]/D                                   A_DIN[11]
hdr_on     fast   +2.146 u_aon.u_frame_ctrl.bypass_frame/D, from pi_valid +0.032 u_core.u_solver.gamma_1[1]/D, from
                                                                          u_aon.u_config.kernel_scale[1]
hdr_off    slow   +0.338 as hdr_on                                        +0.317 as hdr_on
hdr_off    fast   +2.146 as hdr_on                                        +0.058 u_core.u_regression.g_row[1]
                                                                          .g_column[1].g_used.sample_1[15]/D
scan_shift slow   +5.771 u_aon.u_domain_on_sync.first_stage/D             +0.277 u_aon.u_pm_reset_sync.first_stage
                                                                          RESET_B (removal, from pm_rst_n)
scan_shift fast   +6.315 as at the slow corner                            +0.032 as hdr_on
========== ====== ======================================================= ===========================================

On the ports, in hdr_on and hdr_off: pi_* setup +0.478 ns (slow, pi_valid
to u_aon.u_frame_ctrl.bypass_frame), pi_* hold +0.252 ns (fast, pi_data[11]
to u_aon.u_pkt_decoder.data_reg[11]), po_* setup +2.684 ns (slow,
po_data[8]) and po_* hold +0.118 ns (fast, po_data[13]). Sign-off's
endpoint table gives a pi_* path only where it is the worst path to its
endpoint, so a pi_* path behind a worse one at the same endpoint is not in
these figures. Every endpoint's own worst passes.

The project's scripts
=====================

- Passed, and each seen to fail on its bad case: the domain boundary
  check, the scan shift simulation through all ten chains, the four-state
  reset simulation, the power-down simulation, the memory test on the
  final netlist, the views check, the domain netlist comparison and the
  power intent check.
- Failed: the supply check, on the Metal1 rows of sign-off's current files
  (up to 344.2% on VSS), which stands as a ``tool:`` row. Its rail bound
  passes: followpins 47.0% and cell supply pins 32.7% at the workload's
  power, 58.7% and 40.8% at 1.25 times it. Straps read 37.5% (46.9%) and
  vias 15.3% (19.2%). ``make signoff`` exits 1 on it.
- Not run here: ``make fill-bound`` (the fill's cost in slack, 15 ps setup
  and 7 ps hold at most on the r14 layout), and the kit's density rules.

CI (``.ci/run``) passed on the same commit from a clean clone with an empty
HOME in 11 minutes 32 seconds, run beside this one.
