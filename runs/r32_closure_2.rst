=======================================================
r32: second closure run (setup and hold met at sign-off)
=======================================================

The run at commit eddc977 on 8 threads took r31's layout faults away:
each line-buffer slot reads with its own copy of the pair and half
selects, the packet decoder and frame control stand at the pixel input
pins, vias have the kit's resistance in the router's estimates, and
placement and global routing keep 0.3 and 0.2 ns of setup in hand.

=========  ================  ================  ===========
stage      setup slow (ns)   TNS slow (ns)     hold fast
=========  ================  ================  ===========
place      -0.220            -0.92             -0.234
clock      +0.026            0.00              +0.100
groute     +0.223            0.00              +0.069
route      +0.309            0.00              +0.065
eco        +0.306            0.00              +0.096
=========  ================  ================  ===========

Global routing reported 5,543 tracks of overflow against the reserved
capacity (r31: 11,857), no gcell edge short of real tracks, and detailed
routing no violation. The ECO added 244 cells and routed 770 nets again.

Sign-off (``--only slack,clocks,electrical``, 7 minutes)::

    PASS  electrical   28 of 28 items passed, 269 s
    PASS  slack        63 of 63 items passed, 270 s
    PASS  clocks       24 of 24 items passed, 402 s
    figures: period_ns=6.06 setup_slack_ns=0.26796 hold_slack_ns=0.082369

::

    worst_paths: pix_clk 6.06 ns in hdr_on and hdr_off, 40 ns in scan_shift
    ==========  ===============  =====  ==============  =============================================================================================================================================
    mode        corner           check  paths           slack (ns), endpoint
    ==========  ===============  =====  ==============  =============================================================================================================================================
    hdr_off     fast_1p32V_m40C  setup  worst endpoint  +1.908 u_aon.u_frame_ctrl.bypass_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_off     fast_1p32V_m40C  setup  pi_* start      +1.908 u_aon.u_frame_ctrl.bypass_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_off     fast_1p32V_m40C  setup  po_* end        +2.810 po_data[11] (output setup, from u_aon.u_out_select.po_data[11]$_DFF_PN0_/Q)
    hdr_off     fast_1p32V_m40C  hold   worst endpoint  +0.083 u_core.u_line_buffer.g_slot[2].g_half[0].u_sram.u_macro/A_DIN[10] (hold, from u_core.u_input_stage.packed_word[10]$_DFF_P_/Q)
    hdr_off     fast_1p32V_m40C  hold   pi_* start      +0.168 u_aon.u_pkt_decoder.pair_valid$_DFF_PN0_/D (hold, from pi_pkt)
    hdr_off     fast_1p32V_m40C  hold   po_* end        +0.197 po_data[8] (output hold, from u_aon.u_out_select.po_data[8]$_DFF_PN0_/Q)
    hdr_off     slow_1p08V_125C  setup  worst endpoint  +0.268 u_core.u_solver.c_low_6[30]$_DFF_P_/D (setup, from u_core.u_solver.scaled_root_5[14]$_DFF_P_/Q)
    hdr_off     slow_1p08V_125C  setup  pi_* start      +0.552 u_aon.u_frame_ctrl.hdr_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_off     slow_1p08V_125C  setup  po_* end        +2.125 po_data[11] (output setup, from u_aon.u_out_select.po_data[11]$_DFF_PN0_/Q)
    hdr_off     slow_1p08V_125C  hold   worst endpoint  +0.245 u_core.u_tensor.u_store.g_column[0].g_slot[0].u_sram.u_macro/A_DIN[46] (hold, from u_core.u_tensor.u_store.write_data[46]$_DFFE_PP_/Q)
    hdr_off     slow_1p08V_125C  hold   pi_* start      +0.327 u_aon.u_pkt_decoder.pair_valid$_DFF_PN0_/D (hold, from pi_pkt)
    hdr_off     slow_1p08V_125C  hold   po_* end        +0.680 po_data[13] (output hold, from u_aon.u_out_select.po_data[13]$_DFF_PN0_/Q)
    hdr_on      fast_1p32V_m40C  setup  worst endpoint  +1.908 u_aon.u_frame_ctrl.bypass_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_on      fast_1p32V_m40C  setup  pi_* start      +1.908 u_aon.u_frame_ctrl.bypass_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_on      fast_1p32V_m40C  setup  po_* end        +2.810 po_data[11] (output setup, from u_aon.u_out_select.po_data[11]$_DFF_PN0_/Q)
    hdr_on      fast_1p32V_m40C  hold   worst endpoint  +0.083 u_core.u_line_buffer.g_slot[2].g_half[0].u_sram.u_macro/A_DIN[10] (hold, from u_core.u_input_stage.packed_word[10]$_DFF_P_/Q)
    hdr_on      fast_1p32V_m40C  hold   pi_* start      +0.168 u_aon.u_pkt_decoder.pair_valid$_DFF_PN0_/D (hold, from pi_pkt)
    hdr_on      fast_1p32V_m40C  hold   po_* end        +0.197 po_data[8] (output hold, from u_aon.u_out_select.po_data[8]$_DFF_PN0_/Q)
    hdr_on      slow_1p08V_125C  setup  worst endpoint  +0.268 u_core.u_solver.c_low_6[30]$_DFF_P_/D (setup, from u_core.u_solver.scaled_root_5[14]$_DFF_P_/Q)
    hdr_on      slow_1p08V_125C  setup  pi_* start      +0.552 u_aon.u_frame_ctrl.hdr_frame$_DFFE_PN0P_/D (setup, from pi_valid)
    hdr_on      slow_1p08V_125C  setup  po_* end        +2.125 po_data[11] (output setup, from u_aon.u_out_select.po_data[11]$_DFF_PN0_/Q)
    hdr_on      slow_1p08V_125C  hold   worst endpoint  +0.245 u_core.u_tensor.u_store.g_column[0].g_slot[0].u_sram.u_macro/A_DIN[46] (hold, from u_core.u_tensor.u_store.write_data[46]$_DFFE_PP_/Q)
    hdr_on      slow_1p08V_125C  hold   pi_* start      +0.327 u_aon.u_pkt_decoder.pair_valid$_DFF_PN0_/D (hold, from pi_pkt)
    hdr_on      slow_1p08V_125C  hold   po_* end        +0.680 po_data[13] (output hold, from u_aon.u_out_select.po_data[13]$_DFF_PN0_/Q)

The worst SRAM read path, tensor-store A_DOUT[47] to its read register,
has +0.527 ns at the slow corner; the clock stage put the SRAM clock pins
0.604 to 0.651 ns ahead of the registers' mean arrival in r31's layout.
The pixel inputs, 0.115 to 0.213 ns short in r31, now have +0.552 ns.

Run r30's comparison of the flow's timing with sign-off's was repeated on
this layout; the ECO's extraction now equals sign-off's.

Not yet in this run: the chains' southern ends (commit 5682e2f and
later), the grade's power grid, and the ECO's corner capacitance scale.
Static drop, DRC, LVS and the function checks were not run here.
