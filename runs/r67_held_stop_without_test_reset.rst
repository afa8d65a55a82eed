==================================================
r67: layout with the held stop unreset in test mode
==================================================

Commit a21477a tied the held stop's test-mode reset high, so that
``pm_rst_n`` would reach no pix_clk flop past a synchronizer in test mode.
The one-line RTL change gave a new placement (``make final``, 9 minutes,
8 threads):

================================  ============  ============
flow's reading, slow setup        run r65/r66   run r67
================================  ============  ============
placement                         -0.151 ns     -0.158 ns
routing (router)                  +0.206 ns     +0.086 ns
extraction, first round's input   +0.124 ns     +0.019 ns
extraction, third round's input   +0.126 ns     -0.408 ns
after the third round (router)    +0.235 ns     +0.080 ns
================================  ============  ============

Sign-off's slack and electrical checks on it::

    fail slew/hdr_on/slow_1p08V_125C: 1 pins over; worst load_slew105543/A 2.568 ns (at most 2.507)
    fail setup/hdr_on/slow_1p08V_125C: -0.046374 ns (at least 0), u_core.u_window.u_row_control.pass_flags[34]$_DFFE_PN1P_/Q to u_core.u_tensor.j22[18]$_DFF_P_/D; 2 of 24280 endpoints miss, by 0.05891 ns in all

The worst paths are again those from the window's row control into the
tensor unit across the tensor SRAM tier (runs r55 and r63). The first
round's slew repair put in 490 buffers and its hold repair 224, which
took the extraction from +0.019 to -0.168 ns; the sizing rounds then
recovered most of it. The layout was not kept, and the RTL went back to
commit 6a035a7's, whose layout met timing (runs r66 and r68).
