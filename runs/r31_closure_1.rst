=====================================================
r31: first closure run (knee compare, window entry)
=====================================================

The first run with RTL changes for the grade, at commit 035e8ab on 8
threads: the input stage's knee compare as three parallel differences,
the window's exposure scale in the last sample-delay stage, synthesis
aiming 0.4 ns inside the clock, and the ECO repairing on the open
extractor's parasitics (runs r29 and r30). Synthesis gave 99,725 cells.

=========  ================  ================  ===========
stage      setup slow (ns)   TNS slow (ns)     hold fast
=========  ================  ================  ===========
place      -0.243            -2.67             -0.234
clock      -0.524            -16.06            +0.100
groute     -0.414            -16.07            +0.054
route      -0.205            -0.45             +0.071
eco        -0.154            -0.38             +0.094
=========  ================  ================  ===========

Global routing reported 11,857 tracks of overflow against the reserved
capacity and no gcell edge short of real tracks. Detailed routing ended
with no violation.

Sign-off's slack check (``--only slack``, 5 minutes)::

    FAIL  slack        60 of 63 items passed, 293 s
      fail setup/hdr_on/slow_1p08V_125C: -0.43815 ns, u_core.u_window.u_row_control.select_pair$_DFF_PN1_/Q
           to u_core.u_window.row_pair[49]$_DFF_P_/D; 34 of 25893 endpoints miss, by 4.318 ns in all
      fail output_setup/hdr_on/slow_1p08V_125C: -0.19079 ns, u_core.u_line_buffer.read_data[48]$_DFF_P_/Q
           to scan_out[0]; 1 of 56 endpoints miss
      fail setup/hdr_off/slow_1p08V_125C: -0.43815 ns, as hdr_on; 27 of 25705 endpoints miss
    figures: period_ns=6.06 setup_slack_ns=-0.43815 hold_slack_ns=0.071211

::

    gap_table: hdr_on slow_1p08V_125C, 26899 setup endpoints, 35 under +0.000 ns, total -4.51 ns
    unit                   register                                                          ends    worst  worst path starts at
    u_core.u_window        row_pair[*]                                                         12   -0.438  u_core.u_window.u_row_control.select_pair$_DFF_PN1_/Q
    u_core.u_input_stage   linear_pair[*]                                                       1   -0.300  u_core.u_input_stage.offset[19]$_DFF_P_/Q
    u_aon.u_pkt_decoder    data_reg[*]                                                          5   -0.213  pi_valid
    u_core.u_input_stage   slope[*]                                                             2   -0.209  u_aon.u_config.knee[24]$_DFFE_PN1P_/Q
    u_core.u_input_stage   base[*]                                                              4   -0.199  u_core.u_input_stage.raw_pair[12]$_DFF_P_/Q
    scan_out[0]            scan_out[*]                                                          1   -0.191  u_core.u_line_buffer.read_data[48]$_DFF_P_/Q
    u_core.u_solver        ac_high_2[*]                                                         5   -0.120  u_core.u_solver.a_1[9]$_DFF_P_/Q
    u_aon.u_frame_ctrl     bypass_frame                                                         1   -0.115  pi_valid
    u_core.u_line_buffer   sram_enable[*]                                                       1   -0.041  u_core.u_window.u_row_control.line_clock[9]$_DFF_PN1_/Q
    u_aon.u_frame_ctrl     frame_in_flight                                                      1   -0.036  pi_valid
    u_aon.u_frame_ctrl     hdr_frame                                                            1   -0.024  pi_valid
    u_core.u_solver        c_1[*]                                                               1   -0.000  u_aon.u_config.regularizer[2]$_DFFE_PN0P_/Q

Diagnosis
=========

- The offset register, 1.344 ns short in r29, now passes. The input stage's
  other registers (base, slope, linear_pair) are 0.2 to 0.3 ns short: the
  knees come from the strip through the input gates, and the configuration
  registers are clocked 0.23 ns after the input stage's registers.
- The window row registers read the line buffer through a 4:1 mux per slot
  whose selects, one register each, span the whole line-buffer tier: the
  select's net had a 0.52 pF stage with 0.70 ns of slew and a 1.41 ns
  buffer delay.
- pi_* reaches the packet decoder's input registers and the frame-mode
  flops, which the placer had spread over 1 mm of the strip (mean x 685 um
  for the decoder).
- The ECO repaired on the open extractor's parasitics, but its setup
  repair was taken back (``RSZ-9930``: timed in full it ended worse) and
  its hold repair added 546 buffers; the router's estimates before it had
  read 0.2 to 0.3 ns better than sign-off.

Fixes in run r32
================

- Each slot's read mux gets its own copy of the pair and half selects
  (commit 5aa916e).
- The packet decoder and frame control are drawn to the pixel input pins
  after global placement (commit b082a04).
- Vias take the kit's resistance in the router's estimates and extraction,
  and placement and global routing keep 0.3 and 0.2 ns in hand (commit
  eddc977).
