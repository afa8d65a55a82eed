====================
r22: release 1.0 run
====================

``make signoff`` from a clean clone of commit ca54aaa (release 1.0), with
an empty HOME, on 15 cores, took 37 minutes 25 seconds. The layout is the
one of r20 and r21 (DEF checksum d8f16042), and every sign-off figure but
the simulator's time equals r21's.

::

    SIGNOFF OPEN teignmouth_hdr (not signed off): 28 passed; open: mutants;
        not applicable: lock, frozen, rebuilt, levels, faults

``make handoff`` then wrote the views and ``manifest.sha256`` (34 files),
and ``make read-views``, new in this commit, read each one in its reader:

::

    read_gds: build/teignmouth_hdr/handoff/final.gds: top teignmouth_hdr,
        2709.60 x 1693.44 um from (0.00, 0.00), 331 cells, 38 layers, 20 RM_IHPSG13_1P_256x48_c2_bm_bist
    read_views: lef teignmouth_hdr 2709.6 x 1693.44 um, 102 signal pins, 12 supply pins
    read_views: model teignmouth_hdr_hdr_on_fast_1p32V_m40C.lib, 22 ports, timed
        paths to 43 po_* pins, from pi_* to 28 checks, 1 to pm_hdr_ack
    read_views: timing teignmouth_hdr_hdr_on.sdc at fast_1p32V_m40C, worst setup
        2.150 ns, hold 0.032 ns
    read_views: FAIL the reader reported the lines above
    read_views: wrong pin found as expected

The last two lines are the reader's run on the SDC with a wrong pin.

=============================== ============= =================
view                            reader        result
=============================== ============= =================
GDS                             KLayout       pass
LEF                             OpenROAD      pass
6 timing models                 OpenSTA       pass
3 SDC x 2 SPEF with final.v     OpenSTA       pass
UPF with the domain netlist     UPF reader    pass
domain netlist against final.v  OpenROAD      pass, 629,185 pins
=============================== ============= =================

The worst slacks that OpenSTA gives with the hand-off SDC and SPEF lie
within 4 ps of sign-off's (2.150 against 2.146 ns of fast setup, 0.279
against 0.277 ns of slow hold in scan_shift, the others equal).

What failed or was not run: the supply check failed on the Metal1 rows of
sign-off's current files, as in r21 (the ``tool:`` row), so ``make
signoff`` exited with an error. Sign-off's release bars (``--release``)
were not run, because the verdict is OPEN and they allow nothing open. The
netlist with supplies was read only by the project's domain netlist
script, not by a chip LVS tool. CI passed on the same commit from a clean
clone with an empty HOME in 10 minutes 18 seconds, beside this run.
