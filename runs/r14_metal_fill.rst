=================
r14: metal fill
=================

Sign-off's DRC ran the kit's main rules only, and the block's GDS held no
fill. The kit's density deck, run by hand on the r13 GDS (12 minutes on
four threads), found Metal1 to Metal5 under the 35% global floor and 47
windows of 800 um under 25% on Metal2 to Metal5:

========== ========= ===========
layer      density   window
========== ========= ===========
Metal1     30.9%     35% to 60%
Metal2     17.0%     35% to 60%
Metal3     22.9%     35% to 60%
Metal4     22.0%     35% to 60%
Metal5     26.8%     35% to 60%
TopMetal1  62.9%     25% to 70%
TopMetal2  0%        25% to 70%
========== ========= ===========

Metal2 and Metal3 are low because the SRAMs hold their own (37% and 40%
inside them) and the rows between use those layers only for short hops.
A stricter copy of the kit's antenna deck was also run on this GDS (see
r13) and was clean.

Fill
====

The final stage now runs the router's fill command on Metal1 to Metal5
with rules written from its settings, and the GDS merge keeps the DEF's
fill cell, which it used to empty along with the library cells. The fill
command left the SRAMs' Metal1 to Metal4 and every logic cell's Metal1
alone, and put Metal1 fill only over filler cells, between their rails.

We tried two settings, each judged by the density deck:

================================ ========= ========= ========= ========= =========
fill                             Metal1    Metal2    Metal3    Metal4    Metal5
================================ ========= ========= ========= ========= =========
none                             30.9%     17.0%     22.9%     22.0%     26.8%
5 to 1 um, 1 um from metal       35.1%     30.4%     31.9%     39.2%     39.7%
as above, 0.42 um on Metal2 and  40.8%     37.8%     36.2%     39.2%     39.7%
Metal3, 0.6 um on Metal1
================================ ========= ========= ========= ========= =========

The first setting left Metal2 and Metal3 short, with their 800 um windows
under 25% in places. The second passes every density rule but TopMetal2's
(rule TM2.c), and was kept. It places 147,451 fill squares on Metal1,
213,923 on Metal2, 132,734 on Metal3, 122,366 on Metal4 and 167,313 on
Metal5, in about a second.

Sign-off
========

With ``[decks] density = true``, a run of drc, lvs, routing, parasitics
and slack on commit 23f6a99 (the fill, with the density setting not yet
committed) passed all but one item:

::

    FAIL  drc          3 of 4 items passed, 1508 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  lvs          10 of 10 items passed, 959 s
    PASS  routing      6 of 6 items passed, 664 s
    PASS  slack        63 of 63 items passed, 258 s

The fill broke no spacing rule and shorted nothing. TopMetal2 belongs to
the chip, so the block draws none, and rule TM2.c stands in
``signoff/pending``. Setup and hold slack were the same to the picosecond
as without fill (+0.30822 and +0.053569 ns), so the sign-off extraction
leaves the fill out and its coupling is not in the timing.

The whole of ``make signoff`` on commit 31608c8, which holds the density
setting and the pending row, took 33 minutes and ended::

    OPEN  drc          3 of 4 items passed, 1700 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    SIGNOFF OPEN teignmouth_hdr (not signed off): 28 passed; open: mutants, drc

Its other figures equal r13's (setup +0.308 ns, hold +0.054 ns, drop
1.240% on VSS, 182.41 mW), and the record check passed. The netlist
simulations, the boundary check and the views check passed, and the
supply check failed on its Metal1 rows as before.

Fill's timing, bounded
======================

To bound what the fill costs, ``make fill-bound``
(``scripts/fill_timing_bound.tcl``) joins every fill square to one
grounded special net, which the extraction then counts as ground
capacitance beside each wire. Grounded fill loads a wire more than
floating fill does, so the change is an upper bound. Each pair below is
one session with the same nominal extraction (the kit's rules, without
sign-off's corner scaling), first without the fill net and then with it:

============================ =================== ===================
mode, corner                 setup WNS (ns)      hold WNS (ns)
============================ =================== ===================
hdr_on, slow                 0.3615 to 0.3471    0.2485 to 0.2590
hdr_on, fast                 1.9322 to 1.9172    0.0267 to 0.0201
hdr_off, fast                1.9322 to 1.9172    0.0323 to 0.0332
scan_shift, fast             6.3116 to 6.3113    0.0266 to 0.0201
============================ =================== ===================

So the fill costs at most 15 ps of setup at the slow corner and 7 ps of
hold at the fast corner, against sign-off's +0.308 and +0.054 ns. The wire
capacitance of po_data[0] rose from 67.7 to 69.2 fF.

Not run
=======

- The kit's extra rules, which sign-off leaves out at this size.
