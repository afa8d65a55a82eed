=====================================================
r46: the flow's own power, against sign-off's
=====================================================

We wanted the workload's power from the flow itself, at any stage, so
that a change can be judged against the 204.5 mW goal before sign-off
runs. The new ``flow-power`` target simulates the stage's own netlist in
the testbench, writes the activity of the power window (28718.3 to
226031.9 ns of ``+test=workload``, read from the ``[power]`` table of the
limits) as SAIF, and reads the stage's DEF with the typical libraries,
the hdr_on constraints, placement estimates and that activity. It writes
the groups and a table by instance, which ``power_breakdown.py`` reads.

We ran it (``make flow-power``, ``tools/flow_power.mk`` with
``scripts/activity_window.cpp`` and ``scripts/flow_power.tcl``) on release
2.1, the layout that run r42 measured, at the placed, clock-tree and final
stages, and compared it with r42's sign-off power over the same window.
The final stage printed::

    activity: window opened at 28718.300 ns
    activity: window closed at 226031.900 ns, 197313.600 ns long
    BENCH PASS
    flow_power: parasitics estimated from placement
    flow_power: activity over 197313.600 ns, window 197313.600 ns
    flow_power: 406135 of 406135 pins annotated (100.00%), 0 unannotated
    flow_power: 253148 instances written to .../final.instances.tsv

Activity
========

The netlist written from each DEF ran the whole workload bench and
passed it (32768 of 32768 pairs, 2.000 pixels a clock, latency 3408).
The SAIF covers 197313.6 ns, exactly the window, and names all 406,135
pins of the final layout (sign-off counts 406,033, the same less the 102
ports).
The simulator's Verilator build took 19 s and the run 10 min 48 s, of
which tracing is about nine tenths. The power step took 9 s with the
router and 45 s with openroad (17 s and 71 s on the extracted SPEF). The event
simulator ran the same bench in 9 s, but it writes VCD only: 845 MB for
10 us of the window, which the router's timer read in 66 s, so the whole
window would be about 17 GB and 22 minutes of reading.

Note that the SAIF writer counts one transition for a signal that is high
when the window opens. That is one edge in 197 us, under 0.1 nW a net.

Correlation
===========

=====================  ========  ========  ========  ========  ========
figure (mW)            sign-off  router,   router,   openroad, openroad,
                                 estimate  SPEF      estimate  SPEF
=====================  ========  ========  ========  ========  ========
total                    225.48    191.29    190.61    225.71    225.08
clock                     31.99     33.03     31.99     33.03     31.99
sequential               117.18     83.32     82.73    117.36    116.81
combinational             61.65     60.27     61.23     60.69     61.65
macro                     14.66     14.66     14.66     14.63     14.63
internal                 150.42    115.52    115.55    149.99    150.05
switching                 75.04     75.74     75.04     75.70     75.00
=====================  ========  ========  ========  ========  ========

=========================  ========  ========  ========
unit (mW)                  sign-off  router,   openroad,
                                     estimate  estimate
=========================  ========  ========  ========
u_core.u_regression           82.48     67.69     83.20
u_core.u_window               40.13     30.45     40.13
clock tree                    31.96     33.01     33.01
u_core.u_tensor               17.78     15.11     17.75
u_core.u_line_buffer          16.32     14.71     15.82
u_core.u_solver               15.77     12.66     15.81
repair and port buffers       13.90     12.95     12.95
u_aon.u_config                 2.97      1.54      2.95
u_core.u_input_stage           2.24      1.73      2.24
=========================  ========  ========  ========

The router reads 34.2 mW (15.2%) less than sign-off, and nearly all of
it is the flops' internal power (70.2 against 104.7 mW). Each flop reads
half of sign-off's figure, whatever its data does: a bypass register
whose output never changes reads 3.54 uW in the router and 7.13 uW in
sign-off. The kit's Liberty gives the CLK pin of ``sg13g2_sdfrbpq_1``
seven internal power groups with a ``when`` condition and one without,
each about 10.5 fJ a transition. The router charges the group whose
condition holds (3.5 uW at 330 million clock transitions a second).
Sign-off and openroad also add the group without a condition on every
transition, which doubles it. openroad on the same DEF, SAIF and
estimates reads 225.71 mW, 0.1% above sign-off.

The parasitics are worth 0.7 mW. With sign-off's own extraction in
place of the placement estimates, switching drops from 75.74 to
75.04 mW and the clock group from 33.03 to 31.99 mW, both equal to
sign-off's to 0.01 mW. The rest, 0.40 mW (0.2%) between openroad on
sign-off's SPEF and sign-off, sits in the internal power of the 876
line buffer read data registers (0.37 mW) and the SRAMs' output
switching (0.04 mW), both fed by the SRAM read data, whose activity we
did not follow further.

Stages
======

====================  ==========  ==========
stage (mW)            router      openroad
====================  ==========  ==========
placed                    166.30    (130.00)
clock tree                190.96      225.39
final                     191.29      225.71
sign-off, routed          225.48      225.48
====================  ==========  ==========

The clock tree stage already reads the routed figure: openroad is
0.09 mW under sign-off there, and the final layout adds 0.3 mW. The
placed stage has no clock tree, so its clocks are ideal and its clock
group holds only the gates (7.7 against 33.0 mW after the tree). openroad
with ideal clocks reads most flops behind the clock gates far lower
(figure in parentheses) and is not a usable placement figure.

Decision and open points
========================

- The flow's power is read by openroad (``FLOW_POWER_TIMER`` defaults to
  it), because the router's timer counts the flops' clock energy by a
  different reading of the ``when`` groups and reads 15% low against
  sign-off. Which reading the cells' characterization meant was not
  checked; the specification's limit is judged by sign-off's reading.
- A change is judged after the clock tree, where openroad read within
  0.1 mW of the routed sign-off figure. The placed stage has no tree and
  is not used for power.
- Only the typical corner and hdr_on were run, on release 2.1's layout.
  Glitch power is left out by both, since neither activity has cell
  delays.
- The 0.40 mW on the SRAM read data path is unexplained.
- The failure of the bench inside the activity run was not tried with a
  faulty netlist. A wrong scope (0.03% annotated), a window that does not
  match, no ``[power]`` table, a missing DEF and a missing SAIF were each
  seen to fail the target.
