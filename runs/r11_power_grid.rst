=========================================
r11: TopMetal1 straps for the static drop
=========================================

The sign-off run of r09 (commit 541432c) failed static drop on two
rails: VDD_HDR 2.66% (31.9 mV) at a line-buffer SRAM at (1134, 1667) and
VSS 2.83% (34.0 mV) at a line-buffer register at (1120, 1671), against
1.6% at the workload's power. We rebuilt that layout on this machine from
synthesis and ran the ir check alone on it: the same 2.6587% and 2.8316%.

Diagnosis
=========

Both worst points lie at the top of the line-buffer tier, in and beside
its pin channels. Each net had 4 um TopMetal1 straps every 50 um over the
SRAM strips, cut back over the channels, and one 2.4 um strap down the
middle of each channel. A channel strap runs about 630 um from the
middle band to the top of the tier and takes current only at the
channel's mouth, since Metal5 stops at the strips. With 4 um straps every
50 um, TopMetal1 (0.021 ohm a square) gives each net about 0.26 ohm a
square up and down the die; with 16 um straps, 0.066.

Change (commit 012f94a)
=======================

- TopMetal1 straps 16 um wide every 50 um per net in both grids, 9 um
  apart. The VSS straps keep their places, so the two grids' ground
  straps still meet across the domain boundary.
- The straps run whole over the pin channels. Inside a channel, the
  grid's stacks from every rail to every strap give way to one stack per
  rail and net, five via columns wide, under that net's strap with the
  widest stretch inside the channel (1,580 stacks in ten channels). The
  channels thus lose the same Metal2 to Metal4 tracks as under the
  narrow straps.
- Rail stacks elsewhere keep ten via columns, and their TopVia1 arrays
  four columns (10,926 arrays cut from ten). A first try left those at
  ten columns: each Metal5 pad then ran 8 um along its rail, and the
  router's Metal5 capacity fell by 6%.
- The always-on taps move with their straps, to x 341.72, 991.72,
  1691.72 and 2391.72 um; the switched taps stay.

The first try also left the grid's own TopVia1 arrays (1.26 um tall) in
the channels, as the filter kept only vias under 1 um: 354 cut shorts
and 354 cut spacing markers beside the new stacks. With the filter at
2 um the second run routed with none.

Results
=======

Full sign-off run of commit d293b0e (the layout of 012f94a; d293b0e
changes only the supply check), 8 jobs, 1,472 s to LVS:

=============================== =================== ===================
figure                          r09 (541432c)       r11 (d293b0e)
=============================== =================== ===================
static drop VDD_HDR             2.6587% (31.9 mV)   1.0183% (12.2 mV)
static drop VSS                 2.8316% (34.0 mV)   1.2404% (14.9 mV)
static drop VDD_AON             passes              0.2104% (2.5 mV)
setup, slow corner (ns)         +0.293              +0.308
hold, worst corner (ns)         +0.043              +0.054
router violations               0                   0
global-route overflow (tracks)  3,891               8,705
cell area (um2)                 1,713,100           1,739,756
power at the workload (mW)      179.69              182.41
wire length (um)                7,097,800           7,193,002
=============================== =================== ===================

A rebuild of commit d293b0e from synthesis in a clean build folder gave
a DEF identical byte for byte to the one signed off.

Every check passes but two. ir failed only on its own pending row, which
this run still listed; its three drops pass. mutants stays at 24 of 30.
The global-route overflow after the router's last round doubled, spread
over all regions, though its first routes overflowed alike (62,245
tracks on 22,279 gcell edges, against 62,100 on 21,753 in r09) and the
router's Metal2 to Metal4 capacity is within 0.4% of r09's. Metal5 has
6% less, likely from the SRAM grid's via arrays, which now span the
16 um straps over every SRAM supply pin (not checked). No gcell edge was short of real tracks after
the last round, and detailed routing took 30 s and ended with no
violation. Slow setup after the ECO by the
flow's own report was +0.418 ns (r09: +0.313).

Supply current check
====================

The supply check could not read the 16 um grid at first: the ir solver
splits a via array under a wide strap into parts at its own nodes,
models a 16 um strap as several lines with diagonal links, and runs a
ground strap's line through the bridge across the domain boundary, so
some 28,600 rows matched no wire or via. It now sums the parts of each
array over its cuts, sums the segments across each point of a wire, and
follows a segment across joined wires (commits d293b0e and dde916f). On
the r11 run every row is read:

=========== ==================================== =========================
layer       worst (share of the LEF's DC limit)  segments over 70%
=========== ==================================== =========================
Metal1      243.4% (VSS), 180.6% (VDD_HDR)       414 VSS, 468 VDD_HDR
Metal4      36.6%, an SRAM supply pin            0
Metal5      37.7%, a 3 um strap near a tap       0
TopMetal1   28.7%, a 16 um strap at a tap        0
Via1-Via4   9.0%                                 0
TopVia1     15.6%                                0
=========== ==================================== =========================

VDD_AON's worst is 66.4%, on Metal1. Of the Metal1 segments over the
limit, 303 of VDD_HDR and 238 of VSS lie on followpins and the rest on
cell supply pins; most are in the middle band at y 1000 to 1070 um,
below the line-buffer tier and east of the west taps.

Those Metal1 figures are not the rails' currents. What we read:

- Whatever the rows' directions, a node takes in or gives out at least
  its largest row less all its others; that remainder is current that
  leaves the file's network there, into cells. 21,614 Metal1 nodes of
  VDD_HDR (20,843 of VSS) have more than the largest cell draws, 78 uA (a
  clock buffer, 93 uW at the workload), up to 655 uA (VSS 800 uA). So
  the solver hangs the current of many cells on single nodes: on the
  first try, 0.286 mA ran along 2 um of a VDD_HDR rail at (584.4 to
  586.6, 1009.3) into a node with no other row but one of 0.3 uA, beside
  a scan flop that draws 9 uA. A segment next to such a node carries
  the whole group's current.
- The cells' voltages along a rail come in steps, not slopes: on the
  VDD_HDR rail at y 1039.50 um every cell from x 856 to 884 reads
  1.194367 or 1.194368 V, and every cell from 888 to 899 1.192464 V.

The supply check therefore also bounds each rail from what the files do
give reliably (commit c3ac57f). Between two stacks of its net, a
followpin carries at most the stacks' voltage difference over the
rail's resistance, plus all that the cells on that stretch draw; past
its last stack, all that its cells draw. A cell's supply pin carries at
most the cell's own current. On this run:

=========== ============================================== ==========
net         worst followpin stretch                        cell pins
=========== ============================================== ==========
VDD_HDR     50.6%, x 841.72 to 891.72 at y 1039.50 (0.222  29.9%
            mA: 1.9 mV between the stacks, and the cells)
VSS         43.2%, x 766.72 to 816.72 at y 1035.72         29.9%
VDD_AON     29.7%, x 1641.72 to 1691.72 at y 41.58         26.6%
=========== ============================================== ==========

Every stretch had a cell within 10 um of each of its stacks, so none
was left undecided. The rail at y 1039.50 is the one whose cells read
in steps above. A rail beside the worst Metal5 strap agrees: that strap
carries 0.754 mA/um, a field of 78 uV/um, which drives 0.25 mA (57%)
along a 0.44 um Metal1 rail.

The check still fails on the current files' Metal1 rows, since the
current density is to be read from those files. The row ``supply_check`` in ``signoff/pending``
now reads as a fault of the sign-off command's current files, with the
rail bound standing in.

Sign-off excerpt
================

We ran the whole sign-off again on commit e35eade, whose flow gives the
same layout (its synthesis settings file changed, and synthesis gave the
same netlist), with the ir and rtl_equivalence rows gone from the pending
list: 6 jobs, 1,486 s. Every figure equals the first run's.
Excerpt::

    PASS  lock         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  record       18 of 18 items passed
    figures: ... setup_slack_ns=0.30822 hold_slack_ns=0.053569
             ir_drop_pct=1.2404 power_mw=182.41 router_violations=0
    SIGNOFF OPEN teignmouth_hdr (not signed off): 29 passed; open: mutants
