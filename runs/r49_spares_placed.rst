======================================================
r49: the first placed layout with spares, early checks
======================================================

``make place`` at commit 7fa485f, release 2.2's synthesized netlist and
floorplan with the new spare stage between them, then the checks that the
spares could break, before any closure work. Every later stage of the
flow reads this placed layout, and the rebuilds of runs r50 and r51 gave
it again byte for byte (DEF checksum 3f27f005).

The spare stage
===============

The first attempt (not kept) made 84 grid modules, dropping every grid
point on an SRAM tier. Its placed layout left the three switched rows
between the tensor tier and the always-on strip, where the input stage
stands, without a module: 329 cells there were more than 200 um from one,
the worst 259.6 um (``u_core.u_input_stage._2245_`` at 680.6, 85.0 um).
The lowest row's seven points on the tensor tier now move down into that
band. The stage's log::

    spares: module 20 cells, 84.96 um of row
    spares: grid 91 modules, 44 points on the SRAM tiers dropped
    spares: grid 1820, chan 400, bank 85, strip 198 cells
    spares: spares 2503 cells unchanged, fixed, in their groups and on their rails

The 2,503 cells take 41,481 um2, 3.0% of the synthesized cells' area, and
raise the utilization at start from 62.0% to 62.9%. Every later stage's
save found them unchanged (``reports/<stage>_spares.rpt``, 0 faults).

Placement
=========

The place stage's own timing (estimates, ideal clocks)::

    setup slow WNS   -0.146 ns  TNS      -4.56 ns
    hold  slow WNS   -0.597 ns  TNS     -55.31 ns
    Design area 3111789 um^2 69% utilization.

The domain placement check found every cell in its own region (101,655
synthesized and 11,667 added cells switched, 1,910 and 896 always-on).
The scan chains were stitched as in release 2.2: 1302 x 7, 1301, 517 and
18 flops, 10,950 in all, with no spare among them.

Early checks
============

``make early-logic`` runs sign-off's structure, equivalence, gate-level
and rtl checks on the placed layout (sign-off 1.6d)::

    PASS  structure    6 of 6 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  gatesim      24 of 24 items passed, 185 s
    PASS  rtl          7 of 7 items passed, 589 s
            note: not a full proof: 2081 of 37093 compare points rest on 20000 random cycles

The open outputs and tied inputs of the spares leave the structure check
with nothing to list, and the spare flops, whose outputs reach nothing,
do not disturb the equivalence or rtl proofs.

The project's checks on the same layout:

=================================  ============================================================
check                              result
=================================  ============================================================
floorplan and scan target          63 ok, 0 failed; 2,503 spares as planned, 4,220 inputs on
(``make test-floorplan-check``)    their own module's ties, 2,147 outputs open, 272 spare flops
                                   off chains and clocks; bad case fails on its eight faults
worst distance to a module         switched outside the tiers 127.5 um (bound 200), SRAM pin
of the cell's own domain           channels 201.8 um (bound 210, 24 cells beyond 200 um in the
                                   top row of the line-buffer channels), strip 163.1 um (200)
spare bank                         centre 96.3 um from u_config's centroid (bound 150 um)
scan shift (``check-scan``)        PASS, all ten chains; 272 spare flops (222 switched, 50
                                   always-on), none on a chain
power-down                         PASS; 3,905 switched tie outputs (666 spare) unknown with the
(``check-power-down``)             rail off, 222 of 222 switched spare flops unknown then and 0
                                   after wake, 50 always-on spare flops 0 throughout
reset and memory test              PASS both
domain boundary, placed            PASS; 235 nets in, 54 out, every one through an input gate,
netlist with the layout's          the clock gate or a clamp; 2,503 spares, none a crossing
groups
=================================  ============================================================

The netlist checks ran with this session's scripts (commits 37e738c,
99cb620) on a copy of the placed DEF and its log.
