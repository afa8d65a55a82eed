===========================================
r35: release 2.0 (make signoff of the grade)
===========================================

``make signoff`` from a clean clone of commit 4dbe1bd with an empty HOME,
on 15 cores. It rebuilt run r34's layout from committed files, with the
grade's record in ``runs/signoff.csv``, ran the whole sign-off and the
project's checks, and wrote the hand-off views.

The layout's DEF is byte for byte run r34's. Sign-off's verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  placement    3 of 3 items passed, 60 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 127 s
    PASS  grid         9 of 9 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  macros       7 of 7 items passed, 232 s
    PASS  crossings    12 of 12 items passed, 234 s
    OPEN  mutants      1 of 2 items passed, 350 s
    PASS  parasitics   3 of 3 items passed, 390 s
    PASS  electrical   28 of 28 items passed, 396 s
    PASS  slack        63 of 63 items passed, 415 s
    PASS  corners      15 of 15 items passed, 415 s
    PASS  coverage     3 of 3 items passed, 440 s
    PASS  gatesim      24 of 24 items passed, 467 s
    PASS  exceptions   3 of 3 items passed, 628 s
    PASS  clocks       24 of 24 items passed, 629 s
    PASS  constrained  26 of 26 items passed, 629 s
    PASS  sdc          33 of 33 items passed, 630 s
    PASS  power        4 of 4 items passed, 631 s
    PASS  ir           3 of 3 items passed, 993 s
    PASS  routing      6 of 6 items passed, 1074 s
    PASS  rtl          7 of 7 items passed, 1105 s
    PASS  lvs          10 of 10 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 1590 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Global routing reported 4,124 tracks of overflow against the reserved
capacity and no gcell edge short of real tracks; detailed routing and both
ECO rounds ended with no violation.

The whole run took 45 minutes 54 seconds. The project's checks on the final
netlist and layout:

- scan shift through all ten chains (1,407 flops on chains 0 to 6, 1,404
  on 7, 517 and 18 on the always-on chains), 5,676 bits each at 40 ns: pass;
- the four-state reset, power-down with eight lines and wake, and the
  memory test: pass, each also failing on its bad case;
- domain boundary, domain netlist and power intent (the UPF read with the
  domain netlist): pass;
- every hand-off view read by its reader (13 readers) and the views check:
  pass, with the wrong pin and the wrong period found;
- the supply check: fails on its listed rows (Metal1 segments of the
  current files, and the VSS tap's via metal at 113.0%);
- the IR summary: VDD_HDR 1.282% within its share, VSS 1.629% over its
  1.49% (listed).

``make signoff`` therefore ends with ``make signoff: failed in check-supply
ir-maps (shares of the drop)``. The hand-off views and their
``manifest.sha256`` are in ``build/teignmouth_hdr_165/handoff``.

Against release 1.1
===================

Release 1.1's figures are run r26's (commit c8edde1) at 6.667 ns; release
2.0's are this run's at 6.06 ns.

=====================================  ==============================  ==============================
figure                                 release 1.1 (r26)               release 2.0 (r35)
=====================================  ==============================  ==============================
pix_clk period                         6.667 ns                        6.06 ns
synthesized cells                      98,174                          99,821
synthesized cell area                  1,394,094 um2 + ECO 1           1,414,169 um2 (+1.4%)
placed cell area, utilization          69.5%                           1,752,259 um2, 70.04%
setup, slow corner (all modes)         +0.195 ns (ECO comparator)      +0.096 ns (line-buffer SRAM read)
setup, fast corner                     +2.146 ns                       +1.955 ns
hold, fast corner                      +0.0326 ns                      +0.075 ns (scan_shift), +0.103 (hdr_on)
hold with the fill bound               +0.024 ns                       +0.069 ns
scan_shift setup, slow                 +5.771 ns                       +4.651 ns
pi_* setup / hold                      +0.477 / +0.253 ns              +0.677 / +0.164 ns
po_* setup / hold                      +2.685 / +0.117 ns              +1.994 / +0.188 ns
worst SRAM read (A_DOUT to register)   +0.490 ns (tensor store)        +0.096 ns (line buffer)
SRAM clock lead, slow corner           0.5 to 0.8 ns                   0.549 to 0.678 ns
static drop at 1.25 x, VSS             1.545%                          1.629% (share 1.49%: missed)
static drop at 1.25 x, VDD_HDR         1.452%                          1.282% (share 1.39%: met)
static drop at 1.25 x, VDD_AON         0.248%                          0.274%
chip's share left on VSS, VDD_HDR      0.459%, 0.551%                  0.371%, 0.718%
followpins at 1 x / 1.25 x             47.0 / 58.8%                    58.5 / 73.2%
cell supply pins at 1 x / 1.25 x       32.7 / 40.8%                    39.4 / 49.3%
busiest tap at 1.25 x                  59.6 mA (VSS)                   70.4 mA (VSS)
workload power                         180.68 mW                       198.80 mW
global-route overflow                  8,993 tracks (r21)              4,124 tracks
router violations, DRC, LVS            0, clean, clean                 0, clean, clean
coverage                               99.2% lines, 97.9% branches     99.2% lines, 97.9% branches
mutants                                24 of 30, control 17 of 20      24 of 30, control 17 of 20
=====================================  ==============================  ==============================

Worst endpoints
===============

::

    worst_paths: pix_clk 6.06 ns in hdr_on and hdr_off, 40 ns in scan_shift
    ==========  ===============  =====  ==============  =============================================================================================================================================
    mode        corner           check  paths           slack (ns), endpoint
    ==========  ===============  =====  ==============  =============================================================================================================================================
    hdr_off     fast_1p32V_m40C  setup  worst endpoint  +1.955 u_aon.u_frame_ctrl.bypass_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_off     fast_1p32V_m40C  hold   worst endpoint  +0.103 u_core.u_tensor.u_store.g_column[0].g_slot[0].u_sram.u_macro/A_DIN[45] (hold, from u_core.u_tensor.u_store.write_data[45]$_DFFE_PP_/Q)
    hdr_off     fast_1p32V_m40C  hold   pi_* start      +0.164 u_aon.u_pkt_decoder.pair_valid$_DFF_PN0_/D (hold, from pi_pkt)
    hdr_off     fast_1p32V_m40C  hold   po_* end        +0.188 po_data[6] (output hold, from u_aon.u_out_select.po_data[6]$_DFF_PN0_/Q)
    hdr_off     slow_1p08V_125C  setup  worst endpoint  +0.096 u_core.u_line_buffer.read_data[243]$_DFF_P_/D (setup, from u_core.u_line_buffer.g_slot[2].g_half[1].u_sram.u_macro/A_DOUT[3])
    hdr_off     slow_1p08V_125C  setup  pi_* start      +0.677 u_aon.u_frame_ctrl.bypass_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_off     slow_1p08V_125C  setup  po_* end        +1.994 po_data[11] (output setup, from u_aon.u_out_select.po_data[11]$_DFF_PN0_/Q)
    hdr_off     slow_1p08V_125C  hold   worst endpoint  +0.295 u_core.u_tensor.u_store.g_column[0].g_slot[0].u_sram.u_macro/A_DIN[45] (hold, from u_core.u_tensor.u_store.write_data[45]$_DFFE_PP_/Q)
    hdr_off     slow_1p08V_125C  hold   pi_* start      +0.368 u_aon.u_pkt_decoder.pair_valid$_DFF_PN0_/D (hold, from pi_pkt)
    hdr_off     slow_1p08V_125C  hold   po_* end        +0.600 po_data[22] (output hold, from u_aon.u_out_select.po_data[22]$_DFF_PN0_/Q)
    hdr_on      fast_1p32V_m40C  setup  worst endpoint  +1.955 u_aon.u_frame_ctrl.bypass_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_on      fast_1p32V_m40C  hold   worst endpoint  +0.103 u_core.u_tensor.u_store.g_column[0].g_slot[0].u_sram.u_macro/A_DIN[45] (hold, from u_core.u_tensor.u_store.write_data[45]$_DFFE_PP_/Q)
    hdr_on      fast_1p32V_m40C  hold   pi_* start      +0.164 u_aon.u_pkt_decoder.pair_valid$_DFF_PN0_/D (hold, from pi_pkt)
    hdr_on      fast_1p32V_m40C  hold   po_* end        +0.188 po_data[6] (output hold, from u_aon.u_out_select.po_data[6]$_DFF_PN0_/Q)
    hdr_on      slow_1p08V_125C  setup  worst endpoint  +0.096 u_core.u_line_buffer.read_data[243]$_DFF_P_/D (setup, from u_core.u_line_buffer.g_slot[2].g_half[1].u_sram.u_macro/A_DOUT[3])
    hdr_on      slow_1p08V_125C  setup  pi_* start      +0.677 u_aon.u_frame_ctrl.bypass_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_on      slow_1p08V_125C  setup  po_* end        +1.994 po_data[11] (output setup, from u_aon.u_out_select.po_data[11]$_DFF_PN0_/Q)
    hdr_on      slow_1p08V_125C  hold   worst endpoint  +0.295 u_core.u_tensor.u_store.g_column[0].g_slot[0].u_sram.u_macro/A_DIN[45] (hold, from u_core.u_tensor.u_store.write_data[45]$_DFFE_PP_/Q)
    hdr_on      slow_1p08V_125C  hold   pi_* start      +0.368 u_aon.u_pkt_decoder.pair_valid$_DFF_PN0_/D (hold, from pi_pkt)
    hdr_on      slow_1p08V_125C  hold   po_* end        +0.600 po_data[22] (output hold, from u_aon.u_out_select.po_data[22]$_DFF_PN0_/Q)
    scan_shift  fast_1p32V_m40C  setup  worst endpoint  +5.501 u_aon.u_power_ctrl.u_drained_sync.first_stage$_DFF_PN0_/D (setup, from u_aon.u_frame_ctrl.drained$_DFF_PN0_/Q)
    scan_shift  fast_1p32V_m40C  hold   worst endpoint  +0.075 u_aon.u_pm_reset_sync.second_stage$_DFF_PN0_/RESET_B (removal, from pm_rst_n)
    scan_shift  fast_1p32V_m40C  hold   pi_* start      +0.164 u_aon.u_pkt_decoder.pair_valid$_DFF_PN0_/D (hold, from pi_pkt)
    scan_shift  fast_1p32V_m40C  hold   po_* end        +0.188 po_data[6] (output hold, from u_aon.u_out_select.po_data[6]$_DFF_PN0_/Q)
    scan_shift  slow_1p08V_125C  setup  worst endpoint  +4.651 u_aon.u_power_ctrl.u_drained_sync.first_stage$_DFF_PN0_/D (setup, from u_aon.u_frame_ctrl.drained$_DFF_PN0_/Q)
    scan_shift  slow_1p08V_125C  setup  pi_* start      +21.617 u_aon.u_frame_ctrl.bypass_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    scan_shift  slow_1p08V_125C  setup  po_* end        +22.634 po_data[11] (output setup, from u_aon.u_out_select.po_data[11]$_DFF_PN0_/Q)
    scan_shift  slow_1p08V_125C  hold   worst endpoint  +0.267 u_aon.u_pm_reset_sync.second_stage$_DFF_PN0_/RESET_B (removal, from pm_rst_n)
    scan_shift  slow_1p08V_125C  hold   pi_* start      +0.368 u_aon.u_pkt_decoder.pair_valid$_DFF_PN0_/D (hold, from pi_pkt)
    scan_shift  slow_1p08V_125C  hold   po_* end        +0.600 po_data[22] (output hold, from u_aon.u_out_select.po_data[22]$_DFF_PN0_/Q)
    ==========  ===============  =====  ==============  =============================================================================================================================================

What failed or went unchecked
=============================

- The mutant score stays at 24 of 30 with release 1.1's six survivors
  (``signoff/pending``).
- The VSS share of the static drop (1.629% against 1.49%) and the VSS
  followpin current density at 1.25 times the workload (73.2% against 70%)
  are missed and listed; the supply check's Metal1 rows stay a ``tool:``
  row, and its reading of the VSS tap's via metal (113.0%) is listed
  unsettled.
- The kit's extra rules and its chip-wide density rules were not run
  (``[decks]``); the TopMetal1 density of the 17 um straps is 66.8% by our
  own count from the DEF, under the kit's 70%.
- The inrush of the load switch was not analysed.
