=========================================
r40: release 2.1 (the grade's new grid)
=========================================

``make signoff`` from a clean clone of commit a87dd07 with an empty HOME,
on 15 cores. It rebuilt run r38's layout from committed files (final DEF
checksum f6684afb), ran the whole sign-off and the project's checks, and
wrote the hand-off views. Release 2.1 is release 2.0 with Metal5 of both
nets over every pin channel and 6 um Metal5 below the upper tier's
channels (runs r36 to r38). Sign-off's verdict::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  bench        16 of 16 items passed, 28 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  grid         9 of 9 items passed, 87 s
    PASS  antenna      1 of 1 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  crossings    12 of 12 items passed, 152 s
    PASS  macros       7 of 7 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 237 s
    PASS  electrical   28 of 28 items passed, 248 s
    PASS  corners      15 of 15 items passed, 263 s
    PASS  slack        63 of 63 items passed, 264 s
    PASS  gatesim      24 of 24 items passed, 303 s
    OPEN  mutants      1 of 2 items passed, 329 s
    PASS  constrained  26 of 26 items passed, 413 s
    PASS  clocks       24 of 24 items passed, 413 s
    PASS  exceptions   3 of 3 items passed, 414 s
    PASS  sdc          33 of 33 items passed, 414 s
    PASS  power        4 of 4 items passed, 415 s
    PASS  ir           3 of 3 items passed, 637 s
    PASS  routing      6 of 6 items passed, 747 s
    PASS  rtl          7 of 7 items passed, 865 s
    PASS  lvs          10 of 10 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1086 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Global routing reported 4,776 tracks of overflow against the reserved
capacity and no gcell edge short of real tracks; detailed routing and both
ECO rounds ended with no violation.

The whole run took 30 minutes 47 seconds. The project's checks on the final netlist and
layout:

- scan shift through all ten chains (1,407 flops on chains 0 to 6, 1,404
  on 7, 517 and 18 on the always-on chains), 5,676 bits each at 40 ns: pass;
- the four-state reset, power-down with eight lines and wake, and the
  memory test: pass, each also failing on its bad case;
- domain boundary, domain netlist and power intent (the UPF read with the
  domain netlist): pass;
- every hand-off view read by its reader and the views check: pass, with
  the wrong pin and the wrong period found;
- the IR summary: VDD_HDR 1.163% and VSS 1.344% at 1.25 times, both within
  their shares;
- the supply check: fails on its ``tool:`` row alone (the current files'
  Metal1 segments, up to 164.5% on VDD_HDR and 190.5% on VSS, and the
  lateral link at the VSS tap, 112.3%), with the rail bound at 46.9% and
  the busiest tap over its strap at 27.4% at 1.25 times standing in.

``make signoff`` therefore ends with ``make signoff: failed in
check-supply``. The hand-off views and their ``manifest.sha256`` are in
``build/teignmouth_hdr_165/handoff``.

Against releases 2.0 and 1.1
============================

Release 1.1's figures are run r26's (commit c8edde1) at 6.667 ns, release
2.0's run r35's (commit 4dbe1bd) and release 2.1's this run's, both at
6.06 ns. The fill bound of release 2.1 is ``make fill-bound`` on run r38's
layout, the same DEF.

=====================================  ==========================  ==========================  ==========================
figure                                 release 1.1 (r26)           release 2.0 (r35)           release 2.1 (r40)
=====================================  ==========================  ==========================  ==========================
pix_clk period                         6.667 ns                    6.06 ns                     6.06 ns
synthesized cells                      98,174                      99,821                      99,821
synthesized cell area                  1,394,094 um2 + ECO 1       1,414,169 um2 (+1.4%)       1,414,169 um2 (+1.4%)
placed cell area, utilization          69.5%                       1,752,259 um2, 70.04%       1,739,937 um2, 69.77%
setup, slow corner (all modes)         +0.195 ns                   +0.096 ns                   +0.260 ns
setup, fast corner                     +2.146 ns                   +1.955 ns                   +1.958 ns
hold, fast corner                      +0.0326 ns                  +0.075 ns (scan_shift)      +0.065 ns (scan_shift)
hold, fast, hdr_on                     +0.0326 ns                  +0.103 ns                   +0.103 ns
setup and hold with the fill bound     no run, +0.024 ns           +0.093, +0.069 ns           +0.227, +0.063 ns
scan_shift setup, slow                 +5.771 ns                   +4.651 ns                   +4.567 ns
pi_* setup / hold                      +0.477 / +0.253 ns          +0.677 / +0.164 ns          +0.676 / +0.153 ns
po_* setup / hold                      +2.685 / +0.117 ns          +1.994 / +0.188 ns          +1.838 / +0.202 ns
worst SRAM read (A_DOUT to register)   +0.490 ns (tensor store)    +0.096 ns (line buffer)     +0.478 ns (tensor store)
SRAM clock lead, slow corner           0.5 to 0.8 ns               0.549 to 0.678 ns           0.594 to 0.646 ns
static drop at 1.25 x, VSS             1.545%                      1.629% (share missed)       1.344% (share met)
static drop at 1.25 x, VDD_HDR         1.452%                      1.282% (share met)          1.163% (share met)
static drop at 1.25 x, VDD_AON         0.248%                      0.274%                      0.291%
chip's part left on VSS, VDD_HDR       0.459%, 0.551%              0.371%, 0.718%              0.656%, 0.837%
followpins at 1 x / 1.25 x             47.0 / 58.8%                58.5 / 73.2%                46.9 / 58.6%
cell supply pins at 1 x / 1.25 x       32.7 / 40.8%                39.4 / 49.3%                29.1 / 36.4%
busiest tap at 1.25 x                  59.6 mA (VSS)               70.4 mA (VSS)               69.9 mA (VSS)
workload power                         180.68 mW                   198.80 mW                   198.37 mW
global-route overflow                  8,993 tracks (r21)          4,124 tracks                4,776 tracks
router violations, DRC, LVS            0, clean, clean             0, clean, clean             0, clean, clean
coverage                               99.2% lines, 97.9% br.      99.2% lines, 97.9% br.      99.2% lines, 97.9% br.
mutants                                24 of 30, control 17 of 20  24 of 30, control 17 of 20  24 of 30, control 17 of 20
=====================================  ==========================  ==========================  ==========================

The worst setup endpoint moved from a line-buffer SRAM read to the tensor
unit's row input (``u_core.u_tensor.above[5]``, from the window's
``line_clock[15]``), and every SRAM read now has at least +0.478 ns. The
fill bound costs this layout up to 33 ps of slow setup (hdr_on, +0.2845
ns without fill, +0.2518 ns with it in the bound's own timing), against
3 ps on release 2.0's, and 2 ps of fast hold. Which wires the fill slows
here was not traced.

Worst endpoints
===============

::

    worst_paths: pix_clk 6.06 ns in hdr_on and hdr_off, 40 ns in scan_shift
    ==========  ===============  =====  ==============  ===================================================================================================================================================
    mode        corner           check  paths           slack (ns), endpoint
    ==========  ===============  =====  ==============  ===================================================================================================================================================
    hdr_off     fast_1p32V_m40C  setup  worst endpoint  +1.963 u_aon.u_frame_ctrl.hdr_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_off     fast_1p32V_m40C  setup  pi_* start      +1.963 u_aon.u_frame_ctrl.hdr_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_off     fast_1p32V_m40C  setup  po_* end        +2.732 po_data[14] (output setup, from u_aon.u_out_select.po_data[14]$_DFF_PN0_/Q)
    hdr_off     fast_1p32V_m40C  hold   worst endpoint  +0.103 u_core.u_regression.g_row[0].g_column[3].g_used.sample_1[1]$_DFF_P_/SCD (hold, from u_core.u_window.newest[26]$_DFF_P_/Q)
    hdr_off     fast_1p32V_m40C  hold   pi_* start      +0.153 u_aon.u_pkt_decoder.pair_eol$_DFF_PN0_/D (hold, from pi_eol)
    hdr_off     fast_1p32V_m40C  hold   po_* end        +0.202 po_data[38] (output hold, from u_aon.u_out_select.po_data[38]$_DFF_PN0_/Q)
    hdr_off     slow_1p08V_125C  setup  worst endpoint  +0.260 u_core.u_tensor.above[5]$_DFF_P_/D (setup, from u_core.u_window.u_row_control.line_clock[15]$_DFF_PN1_/Q)
    hdr_off     slow_1p08V_125C  setup  pi_* start      +0.676 u_aon.u_frame_ctrl.hdr_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_off     slow_1p08V_125C  setup  po_* end        +1.838 po_data[14] (output setup, from u_aon.u_out_select.po_data[14]$_DFF_PN0_/Q)
    hdr_off     slow_1p08V_125C  hold   worst endpoint  +0.231 u_core.u_tensor.u_store.g_column[2].g_slot[0].u_sram.u_macro/A_ADDR[7] (hold, from u_core.u_tensor.u_store.column_address[23]$_DFFE_PN0P_/Q)
    hdr_off     slow_1p08V_125C  hold   pi_* start      +0.341 u_aon.u_pkt_decoder.pair_eol$_DFF_PN0_/D (hold, from pi_eol)
    hdr_off     slow_1p08V_125C  hold   po_* end        +0.664 po_data[38] (output hold, from u_aon.u_out_select.po_data[38]$_DFF_PN0_/Q)
    hdr_on      fast_1p32V_m40C  setup  worst endpoint  +1.958 u_core.u_regression.g_pixel[0].g_tap[20].u_lane.product[18]$_DFF_P_/SCD (setup, from scan_in[7])
    hdr_on      fast_1p32V_m40C  setup  pi_* start      +1.963 u_aon.u_frame_ctrl.hdr_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_on      fast_1p32V_m40C  setup  po_* end        +2.732 po_data[14] (output setup, from u_aon.u_out_select.po_data[14]$_DFF_PN0_/Q)
    hdr_on      fast_1p32V_m40C  hold   worst endpoint  +0.103 u_core.u_regression.g_row[0].g_column[3].g_used.sample_1[1]$_DFF_P_/SCD (hold, from u_core.u_window.newest[26]$_DFF_P_/Q)
    hdr_on      fast_1p32V_m40C  hold   pi_* start      +0.153 u_aon.u_pkt_decoder.pair_eol$_DFF_PN0_/D (hold, from pi_eol)
    hdr_on      fast_1p32V_m40C  hold   po_* end        +0.202 po_data[38] (output hold, from u_aon.u_out_select.po_data[38]$_DFF_PN0_/Q)
    hdr_on      slow_1p08V_125C  setup  worst endpoint  +0.260 u_core.u_tensor.above[5]$_DFF_P_/D (setup, from u_core.u_window.u_row_control.line_clock[15]$_DFF_PN1_/Q)
    hdr_on      slow_1p08V_125C  setup  pi_* start      +0.676 u_aon.u_frame_ctrl.hdr_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_on      slow_1p08V_125C  setup  po_* end        +1.838 po_data[14] (output setup, from u_aon.u_out_select.po_data[14]$_DFF_PN0_/Q)
    hdr_on      slow_1p08V_125C  hold   worst endpoint  +0.231 u_core.u_tensor.u_store.g_column[2].g_slot[0].u_sram.u_macro/A_ADDR[7] (hold, from u_core.u_tensor.u_store.column_address[23]$_DFFE_PN0P_/Q)
    hdr_on      slow_1p08V_125C  hold   pi_* start      +0.341 u_aon.u_pkt_decoder.pair_eol$_DFF_PN0_/D (hold, from pi_eol)
    hdr_on      slow_1p08V_125C  hold   po_* end        +0.664 po_data[38] (output hold, from u_aon.u_out_select.po_data[38]$_DFF_PN0_/Q)
    scan_shift  fast_1p32V_m40C  setup  worst endpoint  +5.477 u_aon.u_power_ctrl.u_drained_sync.first_stage$_DFF_PN0_/D (setup, from u_aon.u_frame_ctrl.drained$_DFF_PN0_/Q)
    scan_shift  fast_1p32V_m40C  setup  pi_* start      +22.903 u_aon.u_frame_ctrl.hdr_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    scan_shift  fast_1p32V_m40C  setup  po_* end        +23.372 po_data[14] (output setup, from u_aon.u_out_select.po_data[14]$_DFF_PN0_/Q)
    scan_shift  fast_1p32V_m40C  hold   worst endpoint  +0.065 u_aon.u_pm_reset_sync.first_stage$_DFF_PN0_/RESET_B (removal, from pm_rst_n)
    scan_shift  fast_1p32V_m40C  hold   pi_* start      +0.153 u_aon.u_pkt_decoder.pair_eol$_DFF_PN0_/D (hold, from pi_eol)
    scan_shift  fast_1p32V_m40C  hold   po_* end        +0.202 po_data[38] (output hold, from u_aon.u_out_select.po_data[38]$_DFF_PN0_/Q)
    scan_shift  slow_1p08V_125C  setup  worst endpoint  +4.567 u_aon.u_power_ctrl.u_drained_sync.first_stage$_DFF_PN0_/D (setup, from u_aon.u_frame_ctrl.drained$_DFF_PN0_/Q)
    scan_shift  slow_1p08V_125C  setup  pi_* start      +21.616 u_aon.u_frame_ctrl.hdr_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    scan_shift  slow_1p08V_125C  setup  po_* end        +22.478 po_data[14] (output setup, from u_aon.u_out_select.po_data[14]$_DFF_PN0_/Q)
    scan_shift  slow_1p08V_125C  hold   worst endpoint  +0.231 u_core.u_tensor.u_store.g_column[2].g_slot[0].u_sram.u_macro/A_ADDR[7] (hold, from u_core.u_tensor.u_store.column_address[23]$_DFFE_PN0P_/Q)
    scan_shift  slow_1p08V_125C  hold   pi_* start      +0.341 u_aon.u_pkt_decoder.pair_eol$_DFF_PN0_/D (hold, from pi_eol)
    scan_shift  slow_1p08V_125C  hold   po_* end        +0.664 po_data[38] (output hold, from u_aon.u_out_select.po_data[38]$_DFF_PN0_/Q)
    ==========  ===============  =====  ==============  ===================================================================================================================================================

What failed or went unchecked
=============================

- The mutant score stays at 24 of 30 with release 1.1's six survivors
  (``signoff/pending``).
- The supply check fails on its ``tool:`` row, where the solver's mesh,
  not the grid, sets the figures (run r36).
- The kit's extra rules and its chip-wide density rules were not run
  (``[decks]``); TopMetal1 is unchanged from release 2.0, at 66.8% of the
  block by our own count.
- The inrush of the load switch was not analysed.
