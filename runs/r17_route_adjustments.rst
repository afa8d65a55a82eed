====================================================
r17: global-route overflow and the layer adjustments
====================================================

Every layout since r11 reports 8,705 tracks of global-route overflow,
although detailed routing ends with no violation. The overflow is
counted against the capacity left after the layer adjustments (Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15), and the router reports every
overflowing edge as having free tracks (GRT-9010). We wanted to know
whether that reservation still earns its place, since detailed routing
takes under a minute here, or whether a smaller one gives a global route
without overflow and the same layout quality.

The trial ran the flow from the floorplan on commit 406daad with the
adjustments cut to Metal2 0.4, Metal3 0.3, Metal4 and Metal5 0.1, and
nothing else changed (8 threads). Placement and the clock tree came out
identical to r16, byte for byte in their DEFs, so every difference below
comes from routing.

Results
=======

Slack figures are the flow's own reports (propagated clocks, the
placement-stage parasitics at global route, extracted ones after detailed
routing), not sign-off's.

=========================================== ==================== ====================
figure                                      r16 (0.65/0.5/0.15)  trial (0.4/0.3/0.1)
=========================================== ==================== ====================
overflow against adjusted capacity (tracks) 8,705                925
edges short of real tracks                  0                    0
die area above what detailed routing fills  2.1%                 4.0%
tightest area (router's estimate)           121%                 123%
setup slow after global route (ns)          +0.448               +0.452
setup slow after detailed route (ns)        +0.419               +0.325
setup slow after the ECO (ns)               +0.418               +0.324
hold fast after the ECO (ns)                +0.101               +0.102
router violations                           0                    0
detailed routing, wall time (s)             25.7                 31.7
wire length (um)                            7,212,659            7,200,694
vias                                        896,886              900,308
=========================================== ==================== ====================

The router's own estimate of what detailed routing can fill doubled the
area above its limit, and the tightest area moved along the same pin
channel, between the second pair of tensor-store SRAMs, at mid height
(x 475 to 576 um, y 374 to 403 um). With less capacity held back, the
global router packed more wires into those channels, and the detailed
router then detoured some of them: slow setup after detailed routing
lost 94 ps while the global-route figure did not move.

Decision
========

The adjustments stay as they were. The 8,705 tracks are a measure of the
reservation, not of a shortage, and the smaller reservation made the
real congestion and the routed timing worse. The overflow column of the
run table keeps its figure, with this record as its explanation.

Not run
=======

Sign-off was not run on the trial layout, which was not kept. Adjustments
between the two settings were not tried.
