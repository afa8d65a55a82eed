======================================================
r27: the lane product against the 165 MHz stage budget
======================================================

The lane's product stage computes ``{weight[7:1], weight[0] | pass} *
sample`` (8 x 20 bits) in one pix_clk stage, and the latency rules out a
register in it. Before any RTL change we synthesized one lane alone against
the grade's stage budget of 4.73 ns of logic, in the form it has now and in
radix-4 Booth forms whose digits come recoded from the weight stage.

Each lane was synthesized with the block's libraries, excluded cells,
register rules and technology LEF (``make lane-study``), once at offset
(1,2) and once at the centre (0,0). ``make lane-study-array`` does the same
for the whole regression array (42 lanes, both adder trees of each pixel
and the dividers), so that the product registers meet their real loads and
the first step of the product tree. The constraints are
``constraints/lane_stage.sdc``: pix_clk at 6.06 ns, setup uncertainty
0.38 ns (0.2 ns plus the 0.18 ns scan multiplexer), 5% late derate, and
every port taken as a register of the same clock.

What the figures mean
=====================

Synthesis builds every path until its own layout estimate meets the clock
and then trades the rest for area. The estimate met 6.06 ns in every run
at the budget, by 0.01 to 0.21 ns. The path reports, which time with ideal
clocks and wires by fan-out, give the product paths -0.25 to -0.85 ns
from the same netlists. From lane_1_2/synth.log::

    [FLOW-040] 854 cells, 44 of them registers, area 10049.5; the clock of 6.06 ns is met with 0.04 ns to spare
    Endpoint product[21]$_DFF_P_/D, slack -0.3865

A slack at the budget therefore mostly shows how much time synthesis gave
back for area. The speed of a form is shown by the goal ``speed``
(``LANE_GOAL=speed``), under which synthesis does not stop at the clock and
reports the period it reaches.

Variants
========

* Present RTL, at the flow's effort (medium), and at efforts high and max.
* Booth with sign registers: the weight stage also registers the sign,
  one and two selects of digits 1 to 3 (9 flops). Digit 0 is formed in the
  product stage from weight[1], weight[0] and pass, and digit 4 is
  weight[7]. The five rows are inverted where negative with the sign bit
  flipped, the missing ones go in at each row's low bit and one constant
  repays the flipped signs. The rows are added with ``+`` so that
  synthesis builds the tree and its final adder.
* Booth without sign registers: as above, but the sign of digit i is
  weight[2i+1] itself (a negative zero row adds up to zero), so 6 flops
  are added.

A hand-written final adder was not tried, because synthesis does not read
written-out adders back as operators and already picks a wide carry
network where time is short.

Lane alone, at the budget clock (reports in
``build/teignmouth_hdr_165/lane_study*/lane_*``, ``product_paths.rpt``,
``weight_paths.rpt``, ``area.rpt``):

=================================  ======  ========  ========  =========
variant                            offset  product   weight    area
                                           (ns)      (ns)      (um2)
=================================  ======  ========  ========  =========
present, medium                    (1,2)   -0.387    +1.816    10049.5
present, high                      (1,2)   -0.288    +0.534     9892.0
present, max                       (1,2)   -0.338    +0.510     9727.5
Booth, sign registers              (1,2)   -0.345    +0.780    11345.3
Booth, sign from weight            (1,2)   -0.248    +0.782    11075.0
present, medium                    (0,0)   -0.257    +5.245     7858.6
present, high                      (0,0)   -0.493    +5.245     7677.1
present, max                       (0,0)   -0.487    +5.246     7585.9
Booth, sign registers              (0,0)   -0.281    +5.243     9018.2
Booth, sign from weight            (0,0)   -0.346    +5.243     8731.5
=================================  ======  ========  ========  =========

Lane alone, goal speed (``lane_study*_speed``; period of the estimate):

=================================  ==============  ==============
variant                            (1,2)           (0,0)
=================================  ==============  ==============
present                            3.70 ns, 12200  3.72 ns, 9513
Booth, sign registers              3.61 ns, 13500  3.53 ns, 10817
Booth, sign from weight            3.50 ns, 13244  3.54 ns, 10583
=================================  ==============  ==============

Regression array at the budget clock (``lane_study*/array``), worst lane
product and weight endpoints, the worst first step of a product tree and
the worst endpoint of the array:

=========================  ========  ========  ==========  ========  =========
variant                    product   weight    tree step   array     area
                           (ns)      (ns)      (ns)        (ns)      (um2)
=========================  ========  ========  ==========  ========  =========
present, medium            -0.853    +1.930    -0.769      -0.953    751668
Booth, sign registers      -0.673    +1.820    -0.731      -0.795    794946
Booth, sign from weight    -0.749    +1.892    -0.682      -0.834    787335
present, high              -1.201    +1.856                          746890
Booth, sign from weight,   -1.068    +1.645                          778559
high
=========================  ========  ========  ==========  ========  =========

The array's worst endpoint is the divider (``u_divider.error_high_3`` or
``delta_2``) in every run, and the first step of the product tree sits at
the lane products' level.

Equivalence
===========

Each Booth lane was proved equal to the present one at both offsets with
Yosys's SAT solver: a miter of the two lanes, free start state, four clocks,
every output compared at the fourth (from that clock on, the outputs depend
on nothing that the two lanes do not share). One SAT call is made for each
value of the Booth lane's weight register at the third clock, so that the
256 calls cover every case and each call sees a product by a constant.
All 256 calls were proved for both variants at (1,2) and at (0,0). A
temporal induction of the whole miter without that split did not finish at
(1,2) in 25 minutes. Three deliberately wrong lanes (one table entry, pass
left out of digit 0, the sign constant off by one) each failed on the
first call.

Verdict
=======

No variant is clearly faster at equal area, so the RTL stays as it is.

* At the budget, the Booth form without sign registers gains 0.14 ns on
  the product path at (1,2) but loses 0.09 ns at the centre, for 10% more
  lane area. In the array the two Booth forms gain 0.18 and 0.10 ns for
  5.8% and 4.7% more area. Every form meets the clock by synthesis's
  estimate.
* At the goal speed the Booth forms reach 0.1 to 0.2 ns shorter periods
  for 9 to 14% more area.
* Every form reaches about 3.5 to 3.7 ns, well inside the 4.73 ns stage,
  so the form of the product does not limit the stage. The negative path
  slack at the budget is area that synthesis took back.
* In the array, the divider and the product tree's first step are as late
  as the lane products, so a faster lane alone would not move the worst
  endpoint of the unit.

Not checked
===========

No layout was run, so none of these figures is a routed slack. The
equivalence proofs cover the lane alone. The Booth variants were files in
the build folder and are not kept in the repository. The bench was not run
because the RTL did not change.
