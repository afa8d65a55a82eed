==============================
r28: power grid for the grade
==============================

The 165 MHz grade draws about 10% more current than release 1.1, and the
chip's mesh takes 0.505% (VSS) and 0.606% (VDD_HDR) of the 2% that both
levels share at 1.25 times the workload's power. The block's own drop
must therefore stay at or under 1.49% on VSS and 1.39% on VDD_HDR at that
power. Release 1.1's grid (run r26) gave 1.545% and 1.451% at release
1.1's current, about 1.70% and 1.60% at the grade's, so the grid has to
lose at least 13% of its drop for the same current.

No layout of this record meets the VSS share. VDD_HDR meets its share
on the committed grid (1.334%), and VSS stays about 0.07% over it
(1.557%), because its worst pins sit in the SRAMs of line-buffer slot 4,
where widening Metal5 does little.

Cause
=====

We read release 1.1's static IR files (r26, ECO layout, DEF cf54c3af)
and its maps. The drop grows with the distance east or west of the taps,
and is worst in the middle of the die (x 1100 to 1400 um), in the
line-buffer channels:

- TopMetal1 runs north to south only. Every milliampere that leaves a
  tap sideways goes along Metal5 (3 um every 30.24 um per net, about
  1.04 ohm a square) and the followpins (about 2.3 ohm a square), against
  0.066 ohm a square for the 16 um TopMetal1 straps. Across a line at
  x 2030 um, 32.5 mA of VSS ran along Metal5 and 4.6 mA along the rails,
  out of the 91.5 mA of the two east taps.
- Metal5 stops at the SRAM strips, so in both tiers the channels draw
  down their own TopMetal1 straps and through their Metal5 pieces only.
  The worst pins of both rails sit in line-buffer channels (VSS at
  (1388.8, 1368.7) between the halves of slot 4, VDD_HDR at
  (1129.1, 1198.8) between those of slot 3).

A sheet model of the grid (each net as an anisotropic sheet on a 5 um
mesh, loaded with every cell's power from r26's analysis at its pin,
fed at the four taps) gave a worst drop of 14.5 mV on VSS and 13.8 mV on
VDD_HDR, against sign-off's 14.83 and 13.93 mV, at the same places. It
leaves out the rails' and stacks' local drop. On that model:

======================================  ==========  ==========
grid                                    VSS (mV)    VDD_HDR (mV)
======================================  ==========  ==========
release 1.1 (TopMetal1 16, Metal5 3)    14.49       13.80
TopMetal1 22 um                         13.20       12.61
Metal5 5 um outside the tiers           13.11       12.58
TopMetal1 22, Metal5 5 outside tiers    11.84       11.41
TopMetal1 22, Metal5 5 everywhere       10.61       10.12
======================================  ==========  ==========

Wider TopMetal1 alone gains only about 9%, because the drop builds up
across the die, not along it. The first attempt read Metal5 in the
channels as counting as much as in the middle band. The model set per
area, below, shows that it counts far less than the areas east of the
tiers.

First attempt
=============

The first attempt widened TopMetal1 to 22 um and Metal5 to 5 um over the
whole core, which the model put at 10.61 mV (VSS) and 10.12 mV
(VDD_HDR). It was built before the floorplan fixed the die at the
released 2709.60 x 1693.44 um, so its die and taps were off, and it never
reached sign-off's ir check. After global routing it had 8,370 tracks of
overflow against 7,486 on release 1.1's grid in the same floorplan
(Metal3 3,998 against 2,351), and 21 gcell edges short of real tracks
against none.

Two faults came to light in the second attempt, one of that grid and one
of the flow:

- 22 um TopMetal1 straps cover about 86% of the block. Run r14 measured
  62.9% with 16 um straps, and the kit's rule TM1.d allows at most 70%.
  Sign-off leaves the kit's density deck out for this block, so no check
  of ours would have caught it.
- With TopMetal1 17 um wide, the strip straps' TopVia1 arrays have 19
  columns and the always-on rail stacks' arrays 4. Their cuts then stand
  half a pitch apart and touch, which gave 2,160 TopVia1 cut shorts on
  VSS and VDD_AON in the strip. An 18-column array, as at 16 um, lines up
  with the rail stack and hid this. ``drop_covered_vias`` now looks
  across all of a net's wires and also runs after the strip straps, so
  those rail-stack tops go.

Second attempt
==============

We rebased the branch on the head that fixes the die, and refitted the
choice to the model and the global-route congestion of the head's own
layout (the head's build on release 1.1's grid). That layout's
east-west overflow is in the middle band, about 2,000 tracks and nearly
all west of x = 1200 um, and in the always-on strip (about 1,900
tracks). Its overflow in the pin channels runs north to south, on
Metal2 and Metal4. East of the lower tier (x > 1288 um) and of the upper
tier (x > 1886 um) there was almost none (under 30 tracks). The model, with
Metal5 set per area, gave for the same current as release 1.1
(VSS / VDD_HDR in mV):

==============================================================  =============
grid                                                            model (mV)
==============================================================  =============
release 1.1: TopMetal1 16, Metal5 3                             14.49 / 13.80
TopMetal1 22, Metal5 4 everywhere                               11.69 / 11.16
TopMetal1 22, Metal5 5 east of the tiers                        11.51 / 10.93
TopMetal1 17, Metal5 6 east of the tiers                        11.84 / 11.14
TopMetal1 17, Metal5 6 east of the tiers and in channels (A)    11.57 / 10.88
TopMetal1 16, Metal5 6 east of the tiers and in channels        11.80 / 11.08
==============================================================  =============

The areas east of the tiers count for most: with TopMetal1 22 um and
3 um there, the model rose to 11.96 mV on VSS even with 5 um in the
middle band. The pin channels add little (0.27 mV).

We built three layouts with ``make final PNR_THREADS=4`` and ran
``signoff run signoff/teignmouth_hdr_165.toml --only ir`` on each
(``--only power,ir`` on B, so that ``make ir-maps`` had its power total):

- A: TopMetal1 17 um (about 67% of the block, under TM1.d), Metal5 3 um
  with 6 um straps east of each tier and in the pin channels.
  ``widen_straps`` in ``flow/lib/grid.tcl`` cuts pdngen's 3 um straps
  into pieces of one width each. A 6 um strap clears the other net's rail
  stacks, one row away, by about 0.5 um. Sign-off folder
  ``build/so_ir_a``.
- B: A, with the VSS straps also 6 um along the whole middle band, since
  A left VSS 1.5 to 2 mV over VDD_HDR there. Sign-off folder
  ``build/so_ir``, maps and summary in ``build/so_ir_maps``.
- C: A with the strip via fix, the grid committed here. Sign-off folder
  ``build/so_ir_c``.

Sign-off's ir check passed on all three (bar 1.6%), and VSS is over its
share on all three::

    A  drop/VSS 1.2463 % (at most 1.6), 15 mV at u_core.u_line_buffer.g_slot[4].g_half[1].u_sram.u_macro_81566 (1445.24, 1323.13)
    A  drop/VDD_HDR 0.97242 % (at most 1.6), 11.7 mV at u_core.u_solver.b_2[9]$_DFF_P_ (1156.37, 328.368)
    B  drop/VSS 1.2328 % (at most 1.6), 14.8 mV at u_core.u_line_buffer.g_slot[4].g_half[0].u_sram.u_macro_81423 (1389.15, 1323.13)
    B  drop/VDD_HDR 1.0869 % (at most 1.6), 13 mV at sram_pin_buffer84248 (1388.71, 1318.94)
    B  ir_maps: VSS share: 1.541% at 1.25 times, at most 1.49%: FAIL
    B  ir_maps: VDD_HDR share: 1.359% at 1.25 times, at most 1.39%: pass
    C  drop/VSS 1.2452 % (at most 1.6), 14.9 mV at u_core.u_bist._1247_ (1391.01, 1315.69)
    C  drop/VDD_HDR 1.0674 % (at most 1.6), 12.8 mV at sram_pin_buffer84282 (1129.03, 1379.42)

VDD_HDR lost about 25% of its drop on A for its current, as the model
said, but VSS only about 10%. Along the middle band VSS reads 11.8 mV at
most (A), and it climbs to 15.0 mV in the SRAMs of slot 4 in the upper
tier, fed down their TopMetal1 straps. The model leaves out that climb
and the VSS current of the strip, and had put both nets at 21% less. At the
same power B's VSS drop equals A's (14.8 mV at 198.6 mW against 15.0 mV
at 202 mW), and it cost 3,300 more tracks of overflow, so it was not
kept. VDD_HDR's grid is the same in A, B and C, yet its drop ranges
from 0.97% to 1.09%, so the placement alone moves the figures by about
0.1%.

Results
=======

Release 1.1's figures are from r26 at 150 MHz. "Head" is the head's
build of the grade on release 1.1's grid, read after global routing. The
drop at 1.25 times is the ir check's figure times 1.25. The power of A
and C is the ir analysis' total, as only B ran the power check.

==========================================  =======  =======  =======  =======  =======
figure                                      r26      head     A        B        C
==========================================  =======  =======  =======  =======  =======
pix_clk period (ns)                         6.667    6.06     6.06     6.06     6.06
power at the workload (mW)                  180.68   no run   202      198.59   200
drop VSS, workload power                    1.236%   no run   1.246%   1.233%   1.245%
drop VSS, 1.25 times (share 1.49%)          1.545%   no run   1.558%   1.541%   1.557%
drop VDD_HDR, workload power                1.161%   no run   0.972%   1.087%   1.067%
drop VDD_HDR, 1.25 times (share 1.39%)      1.451%   no run   1.216%   1.359%   1.334%
drop VDD_AON, 1.25 times                    0.248%   no run   0.263%   0.222%   0.254%
followpin rail bound, 1.25 times            58.8%    no run   no run   56.1%    60.2%
global-route overflow (tracks)              no read  6,929    8,890    12,200   6,160
Metal2 overflow                             no read  2,057    3,402    4,085    1,858
Metal3 overflow                             no read  3,344    3,499    5,318    3,001
Metal5 overflow                             no read  997      1,163    1,725    915
gcell edges short of real tracks            no read  10       0        1        16
overflow in open rows                       no read  2,773    2,542    5,098    2,590
overflow in pin channels                    no read  1,533    2,226    2,982    1,365
router violations after routing             0        0        2,160    0        0
==========================================  =======  =======  =======  =======  =======

A's overflow was 28% over the head's, most of it on Metal2 (1,345
tracks) and a third of it in the pin channels, north to south, where the
wider Metal5 blocks no track. C, on the same Metal5 with the strip fix,
came to 6,160 tracks, under the head's 6,929, with 16 gcell edges short
of real tracks against the head's 10 and A's 0. The spread between runs
of one grid (about 2,700 tracks) is thus larger than what the wide
Metal5 costs, which single runs cannot resolve. B's wide VSS straps in
the busy middle band doubled the east-west overflow there (4,143 tracks
against the head's 2,070).

The supply check (``make check-supply``) on B and C failed on the Metal1
segments, as ``signoff/pending`` lists under supply_check. On both it
also read one VSS TopMetal1 segment over the limit (107.9% on B, 111.8%
on C) at the tap at (2016.72, 423.36), taken on a 2.94 um via pad inside
the 17 um strap. Over the strap's width that would be about 19%, but
the check does not say so, and the figure is open. The rail bound on C
is 48.2% on the VSS followpins, 60.2% at 1.25 times, under 70%.

What went unchecked
===================

- ``make ir-maps`` ran on B only. On C it stops for want of the power
  check, which ``--only ir`` does not run, so C's shares above are the
  ir check's figures times 1.25.
- A's followpin rail bound and supply check: its DEF was overwritten by
  B's before they ran.
- Setup timing was not judged, since the grade's RTL does not close at
  6.06 ns yet. DRC, LVS and the kit's density deck were not run on any
  of these layouts.
- VSS misses its share by 0.05 to 0.07% on every layout so far. The
  worst pins are the SRAM pins of slot 4 in the upper tier, at
  x 1389 to 1445 um. What is left to try there is the SRAM grid's
  TopVia1 columns (33 now) and the TopMetal1 over that strip pair, within
  the 70% density ceiling, and a model that includes the tier's climb.
