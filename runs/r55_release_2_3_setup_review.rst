=====================================================
r55: why setup fell from release 2.2 to release 2.3
=====================================================

Release 2.3 added the 2,503 fixed spare cells and lost 0.12 ns of setup at
the slow corner (+0.340 ns in run r48, +0.220 ns in runs r51 and r53).
This study compares the two layouts path by path. No new layout was made
and nothing in the flow was changed.

What was run
============

- Release 2.2 was rebuilt with ``make final`` in a clone of commit d48f08b
  at the Makefile's thread counts (9 minutes). The final DEF's checksum
  begins cd828c0f, as in runs r47 and r48. Its synthesized netlist is
  identical to release 2.3's, and so is its floorplan DEF (checksum f9a68e15
  in both builds).
- Sign-off timed it with ``signoff run signoff/teignmouth_hdr_165.toml
  --only timing -j 4 --out build/teignmouth_hdr_165/signoff_timing``
  (SIGNOFF PARTIAL, slack 63 of 63 items passed, ``setup_slack_ns=0.34046
  hold_slack_ns=0.078619``, the figures of run r48).
- Release 2.3's layout was the one in the build folder, final DEF checksum
  5e5243b4 as in runs r51 and r53, with the SPEF and timing reports of
  the sign-off run on it.
- Both layouts were then timed in openroad with each sign-off run's
  slow-corner SPEF and the hdr_on constraints, clocks propagated, in
  scratch scripts outside the repository. The session gave each sign-off's
  worst setup slack to the picosecond (+0.2200 and +0.3405 ns). Cell
  places, net fanout and routed wire length were read from the final DEFs.

The worst path of release 2.3, from sign-off's hdr_on report at the slow
corner (clock tree lines left out)::

    Startpoint: u_core.u_window.u_row_control.line_clock[15]$_DFF_PN1_
    Endpoint: u_core.u_tensor.above[42]$_DFF_P_
         2  136.6191    0.4344    0.4221    5.1133 ^ u_core.u_tensor.u_store._0970_/Y (sg13g2_inv_2)
         7   39.3574    0.2578    0.4358    5.5491 ^ load_slew78738/X (sg13g2_buf_1)
         1    8.2933    0.1589    0.2014    5.7505 v u_core.u_tensor.u_store._1253_/Y (sg13g2_a22oi_1)
         1   83.0214    0.2846    0.2935    6.0440 ^ u_core.u_tensor.u_store._1254_/Y (sg13g2_nand2_2)
         2  166.9826    0.5356    0.5888    6.6329 ^ load_slew78932/X (sg13g2_buf_2)
         2   19.4018    0.3214    0.4772    7.1101 v u_core.u_tensor._09749_/Y (sg13g2_a22oi_1)
                                            7.3690   data arrival time
                                            0.2200   slack (MET)

Cause
=====

The spares did not push this path's cells aside. They changed the
placement as a whole. The placer's only new input in release 2.3 is the
2,503 fixed cells with their tie nets, and with them the timing-driven
global placement settled on another arrangement of the units. Most
units' centres moved by hundreds of microns at placement (table below),
the solver 1.2 mm east and 0.6 mm south, nearer the configuration
registers in the strip, and the window's row control from (980, 875) to
(538, 1119). Only 1.3% of
release 2.2's cells (1,536 of 118,077, fill and decap cells aside) had
stood where the spares now stand.

In the new arrangement the store's cells that the row control drives
(``_0957_`` to ``_0970_``) sit at the top of the pin channel between the
second pair of tensor SRAMs, at y 570 to 650 um, near the channel's top
end at 694 um. Release 2.2 had them in the middle of the channel at about
408 um. The path therefore runs most of the channel's length down to the
SRAM-side cells (``_1253_``, ``_1254_`` at 230 to 245 um) and back up to
the tensor registers above the tier. Its long nets are driven by small
cells (an ``inv_2`` into 467 um, a ``buf_2`` into 795 um), and the last
of them leaves the channel by a detour on Metal5 over the SRAM and
through the neighbouring channel, 795 um of wire for a span of 254 um.
The global route stage's congestion report gives 779 tracks of overflow
on edges inside this channel against 576 in release 2.2. From the input
of ``_0970_`` to the output of ``_09749_`` the path takes 2.419 ns
against 1.508 ns in release 2.2, which is 0.91 ns of the data path's 1.03
ns growth. Release 2.2's layout times the same cells at +1.137 ns.

Release 2.2's repairs had sized these cells up (``_0958_`` from
``inv_1`` to ``inv_4``, ``_0970_`` to ``inv_2``) and put a buffer beside
the SRAM-side cells. In release 2.3 the placement and global route
repairs sized ``_0957_`` and ``_0965_`` down, and the ECO upsized one
buffer on the path in its first round and left the rest. The ECO repairs
every endpoint below 0.25 ns on its own extraction. On the database that
enters its second round (``eco.def`` with the open extractor's SPEF that
the flow writes for the ECO) the path reads +0.268 ns, so that round left it alone. The round
rerouted several of the path's nets (the one into ``load_slew78738``
grew from 452 to 467 um), and sign-off then reads +0.220 ns. We did not
split these 48 ps further. The flow's own timing after that round, on
the router's extraction, did not list the path among its 20 worst
pix_clk endpoints (the 20th at +0.422 ns, ``eco2_setup_paths.rpt``).

Among the pairs of units with an endpoint below +0.40 ns in either
release, only the window's paths into the tensor unit lost more than 15
ps. Their worst endpoint went from +0.449 to +0.220 ns, with 8 endpoints below
+0.340 ns in release 2.3 and none in release 2.2. Elsewhere the new
arrangement moved slack both ways without setting the worst path. The
input stage's own paths fell from +0.890 to +0.435 ns, and its paths into
the window from more than +1.2 ns to +0.490 ns. Release 2.2's own worst
path, from the configuration's ``regularizer[1]`` to the solver's
``a_1[19]``, gained 0.118 ns. The power recovery that release 2.3 dropped
kept none of its steps in release 2.2 either (run r50), so it does not
account for the loss.

No fix was tried. The ECO holds 0.25 ns on its extraction at the start
of each round, and the last round's own edits are timed afterwards only
on the router's extraction, which read this path at least 0.2 ns better
than sign-off. Slack beyond that margin depends on where the placer puts
the units.

The two paths in both releases
==============================

Slack, clock arrivals and delays come from the openroad sessions on
sign-off's slow-corner SPEF in hdr_on. Places are cell centres in microns
from the final DEFs, and wire is the routed length of the path's nets in
those DEFs. "Release 2.3's worst path" is timed through the store's
``_0970_`` and ``_1253_`` in both layouts, so the same cells are compared.

===========================================  =======================  =======================
release 2.3's worst path                     release 2.2 (d48f08b)    release 2.3 (7cc0546)
(``line_clock[15]`` to ``above[42]``)
===========================================  =======================  =======================
slack through ``_0970_`` and ``_1253_``      +1.137 ns                +0.220 ns
worst slack at ``above[42]``                 +1.081 ns, from          +0.220 ns
                                             ``line_clock[14]``
launch clock at the flop                     2.184 ns                 2.180 ns
capture clock less one period                1.982 ns                 2.016 ns
setup time of ``above[42]``                  0.432 ns (sdfrbpq_2)     0.360 ns (sdfrbpq_1)
data path, clock pin to D                    4.160 ns                 5.189 ns
``_0970_`` input to ``_09749_`` output       1.508 ns                 2.419 ns
cells from Q to D                            14, 6 made by repair     16, 2 made by repair
largest fanout on the path                   7                        7
routed wire of the path's nets               2,334 um                 2,606 um
distance from cell to cell along the path    1,764 um                 1,482 um
longest net                                  489 um                   795 um (span 254 um)
launching flop                               (950, 879)               (516, 1038)
``_0957_`` to ``_0970_``                     x 533 to 542,            x 519 to 525,
                                             y 406 to 410             y 569 to 652
``_1253_``, ``_1254_``                       (521, 236), (524, 251)   (514, 229), (514, 244)
capturing flop                               (409, 705)               (429, 709)
nearest spare module                         none in the layout       4.5 to 7.1 um for the
                                                                      last three cells, 19 and
                                                                      23 um for the two buffers
                                                                      in the channel, 44 to
                                                                      94 um for the rest
cells on a spare's footprint in 2.2          ``_12518_`` and          moved 595 and 24 um
                                             ``above[42]``
===========================================  =======================  =======================

===========================================  =======================  =======================
release 2.2's worst path                     release 2.2 (d48f08b)    release 2.3 (7cc0546)
(``regularizer[1]`` to ``a_1[19]``)
===========================================  =======================  =======================
slack                                        +0.340 ns                +0.458 ns
launch clock at the flop                     2.108 ns                 2.045 ns
capture clock less one period                1.958 ns                 1.927 ns
data path, clock pin to D                    5.032 ns                 4.947 ns
cells from Q to D                            31, 2 made by repair     28, none by repair
largest fanout on the path                   4                        4
routed wire of the path's nets               2,267 um                 774 um
distance from cell to cell along the path    1,513 um                 734 um
launching flop                               (812, 77)                (1381, 74)
capturing flop                               (144, 852)               (1300, 527)
nearest spare module                         none in the layout       4 and 5 um for the two
                                                                      cells in the strip, 18
                                                                      to 81 um for the
                                                                      solver's cells
cells on a spare's footprint in 2.2          none                     none
===========================================  =======================  =======================

Centres of the units' cells in the placed layouts (``place.def``, SRAMs
and fixed cells left out), in microns:

================================  ==============  ==============
unit                              release 2.2     release 2.3
================================  ==============  ==============
window (with its row control)     (1515, 814)     (1089, 933)
window row control                (980, 875)      (538, 1119)
tensor unit (with its store)      (847, 553)      (437, 706)
tensor store                      (670, 433)      (593, 451)
solver                            (411, 935)      (1614, 343)
input stage                       (1393, 184)     (1053, 221)
regression array                  (2231, 781)     (2222, 849)
line buffer                       (955, 1377)     (927, 1392)
================================  ==============  ==============

The flow's own readings followed the same course. At placement release
2.3 read -0.146 ns (window to window) against -0.046 ns (tensor to
tensor), and at the start of the ECO +0.197 ns against +0.335 ns
(``place_summary.rpt``, ``eco_before_summary.rpt``).

Not checked
===========

- Placement of release 2.3 with the spares in other places, or with
  another seed, was not run, so the claim that the arrangement is this
  sensitive rests on the two layouts alone.
- Why the router took the Metal5 detour for ``net78928`` was not traced
  beyond the global route's overflow in the channel.
- Only setup at the slow corner in hdr_on was studied. Sign-off gives
  hdr_off the same worst slack. Hold and the fast corner were not
  compared.
- Release 2.2 got sign-off's timing group only, not a whole sign-off run.
  Release 2.3's figures come from the timing reports and SPEF of the
  sign-off run on its layout. That run wrote no ``report.json``, and no
  sign-off of the configuration was running when this record was written,
  so its verdict was not read.
