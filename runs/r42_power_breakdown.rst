===========================================================
r42: release 2.1's power in the workload frame's steady state
===========================================================

The specification's limits now take the power and the static drop of the
workload run over the frame's steady state, from its first output pair to
the end of its last input line (28,718.3 to 226,031.9 ns, clocks 4739 to
37299), in mode hdr_on at typ_1p20V_25C. Release 2.1's routed layout
(build of run r40, final DEF checksum f6684afb) was judged again with
sign-off 1.6d, ``signoff run --only power,ir`` on the limits of commit
this record lands in, 6 minutes 49 seconds on 8 cores. Both checks pass;
the power goal of 204.5 mW is not judged by ``--only``::

    PASS  power        4 of 4 items passed, 209 s
            note: activity is counted from 28718.3 to 226032 ns of the run's 266901
    PASS  ir           3 of 3 items passed, 408 s
    figures: power_mw=225.48

Sign-off's groups
=================

=================  ========  =============================================
group              mW        note
=================  ========  =============================================
sequential         117.18    11,788 flip-flops, about 10 uW each, of which
                             9 uW is clock-pin internal power
combinational      61.65     logic, repair and port buffers
clock              31.99     clock buffers and the five clock gates
macro              14.66     twenty SRAMs, 0.58 to 0.83 mW each
internal           150.42
switching          75.04
leakage            0.03
total              225.48    whole run (run r40): 198.37 mW
=================  ========  =============================================

Drop in the window (sign-off's ir): VSS 1.181%, VDD_HDR 1.019%, VDD_AON
0.268%; at 1.25 times that is VSS 1.476% against its share of 1.49% and
VDD_HDR 1.274% against 1.39%.

By unit
=======

From sign-off's per-instance file, summed by ``scripts/power_breakdown.py``
(flow-added cells by their name: tree buffers, repair and port buffers):

==========================  =======  ======  ========  ======
unit                        cells    flops   flops mW  all mW
==========================  =======  ======  ========  ======
regression                  58,467   5,261   51.85     82.48
window                      14,324   3,158   35.85     40.13
clock tree buffers          4,620    0       0         31.96
tensor                      8,954    947     8.67      17.78
line buffer                 2,819    660     4.96      16.32
solver                      13,407   1,003   10.12     15.77
repair and port buffers     9,002    0       0         13.90
configuration (always-on)   1,381    392     2.81      2.97
input stage                 2,249    163     1.73      2.24
rest of the always-on strip 929      145     1.09      1.62
==========================  =======  ======  ========  ======

The clock tree buffers split into the switched tree above the register
leaves (about 18.3 mW for some 6,500 flops and the twenty SRAMs, 2.8 uW a
flop), the regression's tree below its gate (11.2 mW for 5,261 flops, 2.1
uW a flop) and the always-on tree (2.3 mW).

By register bank
================

The share of the window's clocks that reach each bank's clock pins comes
from sign-off's activity of the same run. pi_valid is high in 91.1% of the
window's clocks, so an ungated bank sees 91.1% clocks that carry a pair
and 8.9% that carry none. The regression's gate opens for 92.3%. Q/clk is
the bank's output transitions a clock.

=====================================  =====  =====  =======  =====  =======  =====
bank                                   flops  mW     clocked  pair   no pair  Q/clk
=====================================  =====  =====  =======  =====  =======  =====
window delayed_pair                    1,800  21.82  1.000    0.911  0.089    0.533
regression lane product                1,176  11.67  0.923    0.911  0.012    0.304
regression sample_3                    520    5.17   0.923    0.911  0.012    0.296
regression sample_1                    520    4.93   0.923    0.911  0.012    0.296
regression sample_2                    520    4.92   0.923    0.911  0.012    0.296
regression product tree partial_1      420    4.30   0.923    0.911  0.012    0.321
line buffer read_data                  576    4.21   1.000    0.911  0.089    0.087
regression lane weight                 336    3.40   0.923    0.911  0.012    0.318
regression lane table_index_1          320    3.01   0.923    0.911  0.012    0.247
configuration, both copies             392    2.81   1.000    0.911  0.089    0.000
tensor store read_data                 384    2.75   1.000    0.911  0.089    0.068
window delayed_exposed                 216    2.34   1.000    0.911  0.089    0.296
window middle, newest, oldest          630    6.52   1.000    0.911  0.089    0.305
regression flag_1, flag_2              52     0.38   0.923    0.911  0.012    0.000
input stage packed_word                48     0.59   1.000    0.911  0.089    0.487
=====================================  =====  =====  =======  =====  =======  =====

The remaining banks are each under 2.1 mW: the window's quad and row
registers, the product and weight trees, the divider's steps, the tensor
and the solver, which all load a new value on every pair clock.

Reductions and their estimates
==============================

Each estimate takes the bank's measured power and the tree's cost a flop
above, and assumes a gated flop draws a sixteenth of its clock-pin power
when its gate opens one clock in sixteen.

==  ==============================================  ===========  ==============================
#   reduction                                       estimate mW  from
==  ==============================================  ===========  ==============================
1   window sample delay as an addressed buffer:     -17.4        delayed_pair 21.82 mW; new
    sixteen gated entries of 120 bits, one written               output register 1.45, entries
    and one read a clock, and an output register                 1.7, read mux 1.0, select 0.3
2   its clock leaves                                -4.2         1,800 flops at 2.8 uW, less
                                                                 the gated leaves
3   the regression's sample_1 and sample_2 (and     -10.3        sample_1, sample_2, flag_1,
    their flags and the quad bit) become two                     flag_2, quad_saturated_1 and
    more entries of the window's buffer                          _2: 10.26 mW
4   their clock leaves below the regression gate    -2.3         1,094 flops at 2.1 uW
5   configuration registers gated by their load     -2.8         392 flops, 2.81 mW, Q/clk 0
    (packet write and start of frame)
6   their always-on clock leaves                    -1.0         392 flops at 2.6 uW
7   sizing recovery after closure                   -1 to -2     repair and port buffers 13.9
                                                                 mW, combinational 61.7 mW
--  total                                           -39 to -40   goal: -21 (225.48 to 204.5)
==  ==============================================  ===========  ==============================

Looked at and not planned, because the breakdown shows little to gain:

- The line buffer's write data bus. packed_word (0.59 mW) and the 2,320
  buffers at the SRAMs' A_DIN pins (0.76 mW) together draw 1.35 mW, and
  the SRAM's Liberty gives internal power only on its clock pins, so A_DIN
  adds nothing inside the macros. Holding the bus between writes would
  save at most half, about 0.7 mW.
- The row control's line counter and the read selects in blanking. The
  line buffer's read registers already hold in the 8.9% of clocks without
  a pair, and the slot address and selects draw 0.4 mW in all, so holding
  them saves under 0.5 mW.
- The line buffer's read registers (4.21 mW, Q/clk 0.087) could load only
  in the clock after a read, about 3 mW with their leaves. That gate would
  only save power, since the SRAM holds its output, so a stuck-open mutant
  would be unseen at the ports. It is kept in reserve in case the first
  three reductions fall short.

Each later run is judged against this table and against 204.5 mW.
