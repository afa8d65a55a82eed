=====================================================
r36: release 2.0 rebuilt, and the solver's strap mesh
=====================================================

We ran ``make signoff`` on main at commit bcbd498 (release 2.0's design,
with records and notes only since 4dbe1bd) on a new machine with an empty
build folder. It rebuilt release 2.0's layout byte for byte (final DEF
checksum d3c7e80f, as in run r35) and ended as r35 did::

    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    make signoff: failed in check-supply ir-maps (shares of the drop)

The figures of r35 stand: VSS 15.64 mV at the workload's power (1.629% at
1.25 times, share 1.49%), VDD_HDR 12.30 mV, followpin rail bound 58.5%
(VSS), the supply check's VSS TopMetal1 reading at the tap 113.0%, and
the same six surviving mutants. The supply check's Metal1 rows, listed as
a ``tool:`` row, were tried again with sign-off 1.6d and read the same
(217.5% on VDD_HDR, 234.4% on VSS).

We then read the static IR files of this run to find why VSS reads 3.3 mV
more than VDD_HDR on a grid that treats both nets alike.

Where VSS loses its share
=========================

Binned by 150 um, VSS stays within 11 mV along the middle band, and
climbs to 15.6 mV in one column only, the pin channel of line-buffer
slot 4 in the upper tier (x 1385 to 1455 um). In that channel every row
reads 14.0 to 15.6 mV from the tier's foot to the top, and the rows just
below the foot read 10.3 to 11.0 mV::

    y (um)   pins  VSS drop, worst (mV)
    1073.5   24    10.47
    1081.1   28    11.24   middle band, last row below the tier
    1088.6   24    14.28   first row of the channel
    1111.3   24    15.64   worst pin of the block

VDD_HDR climbs by about 1 mV over the same step. The channel is also the
one that holds a single VSS TopMetal1 strap (x 1416.72 um), against two of
VDD_HDR, and no VSS Metal5 at all: pdngen drops a Metal5 piece that meets
only one strap of its net. Six channel and net pairs are so left (VSS
in line-buffer channels 0 and 4 and tensor channels 0 and 1, VDD_HDR in
line-buffer channel 2 and tensor channel 3).

The rows of the channel hang on the strap through one narrowed stack each
(five cuts a level at 20 ohm a cut, 18 ohm in all). The rail at y 1088.64
keeps pdngen's full stack and draws 0.055 mA, the one at 1111.32 a
narrowed stack and 0.101 mA. Their readings differ by 1.34 mV, where the
solver's cut count gives 1.32 mV, so the stacks account for about 0.5 to
1.8 mV of the step and the strap itself stands at about 13.8 mV at the
foot, 3 mV above the middle band that it joins there.

The solver's mesh of the strap
==============================

The current file shows how the solver meshed that strap. Its nodes run
up the centre line every 10 um, and the TopVia1 arrays of the Metal5
straps that cross it add nodes 5.04 um off the centre line. The centre
chain is not continuous: at each Metal5 crossing it joins the off-centre
via node, and the next centre node is reached only through the column of
off-centre nodes. Over the tier no Metal5 crosses the strap, and the
column's last node, at the tier's foot, is joined to the strap's top node
609 um away::

    TopMetal1,1416.7200,1061.9300,TopMetal1,1416.7200,1071.9300,1.345e-05
    TopMetal1,1416.7200,1071.9300,TopMetal1,1421.7600,1072.6800,4.630e-04
    TopMetal1,1416.7200,1081.9300,TopMetal1,1416.7200,1091.9300,2.801e-04
    TopMetal1,1416.7200,1641.9300,TopMetal1,1416.7200,1651.9300,2.821e-03
    TopMetal1,1416.7200,1681.9300,TopMetal1,1421.7600,1072.6800,2.871e-03

There is no link from the centre node at 1071.93 to the one at 1081.93.
The channel's 2.9 mA of VSS therefore runs up the strap to the top of the
tier and back down that link, about twice the strap's length, where the
drawn strap is one 17 um rectangle from y 90.09 to 1686.51 um. The same
long links stand on the other single-strap channels (VSS at x 166.72 and
VDD_HDR at x 791.72, which also links on to the lower tier at y 691.74).
In all the files hold 9 TopMetal1 links over 100 um long on VSS and 22 on
VDD_HDR, 5 and 14 of them carrying more than 0.1 mA.

The tap's reading comes from the same mesh. At the VSS tap at
(2016.72, 423.36) the centre chain reaches the pin from the Metal5
crossing at y 437.64 through the off-centre node, and one lateral link of
5.04 um carries 49.9 mA of the tap's 56.3 mA::

    TopMetal1,2016.7200,431.9300,TopMetal1,2016.7200,437.6400,5.525e-02
    TopMetal1,2016.7200,437.6400,TopMetal1,2021.7600,437.6400,4.985e-02
    TopMetal1,2021.7600,437.6400,TopMetal1,2021.7600,467.8800,2.430e-02
    TopMetal1,2021.7600,407.4000,TopMetal1,2021.7600,437.6400,2.390e-02

The supply check takes that link as a segment of the via metal under it,
2.94 um tall, and reads 16.96 mA/um (113.0%). The pin spans the strap's
17 um, so the tap's current over the strap's width is 3.31 mA/um at the
workload's power and 4.14 mA/um (27.6%) at 1.25 times.

Probes
======

Two probes reran sign-off's own VSS solver script, copied to a scratch
folder, on the same database with one addition each:

============================================================  ==========  ================
addition to the database                                      worst (mV)  channel of slot 4
============================================================  ==========  ================
none (run r36)                                                15.64       15.64
a second TopMetal1 rectangle over the strap at the foot       15.64       15.64
VSS Metal5 pieces over the channel, 6 um every 30.24 um       13.16       13.16
============================================================  ==========  ================

The overlapping rectangle changed nothing, since the solver merges it
into the strap. The Metal5 pieces join only the one strap and the rails
under them, so in the drawn metal they give little, but they put via nodes
up the strap and the solver's chain then stays whole: the channel fell by
2.5 mV and the block's worst VSS drop to 13.16 mV, 1.371% at 1.25 times.

A full layout with full stacks under every single strap in a channel
(run r37) is recorded separately.

What follows
============

- The grid gets the Metal5 pieces that pdngen drops, so that every pin
  channel has Metal5 of both nets, as the floorplan intends
  (``add_channel_straps`` in ``flow/lib/grid.tcl``).
- The tap's reading is a fault of the solver's mesh, so the supply check
  keeps failing on it, listed under its ``tool:`` row with the Metal1
  segments. The IR summary gives each tap's current over its strap's
  width, which stands in.
- Not run here: DRC or the kit's density deck on the probes, which were
  never routed.
