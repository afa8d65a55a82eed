=========================================
r23: the metal fill's cost on release 1.0
=========================================

Sign-off's extraction leaves the metal fill out. Run r14 bounded its cost
on that layout at 15 ps of slow setup and 7 ps of fast hold. The layout
changed in r20, and the fast hold margin fell to 32 ps, so we ran
``make fill-bound`` again on the layout of release 1.0 (DEF checksum
d8f16042, commit e42f503, 8 threads, 46 seconds). Each pair is one session
with the project's own nominal extraction, first without the fill and then
with every fill square joined to one grounded net, which loads each wire
more than floating fill does.

::

    fill bound hdr_on fast no fill  setup 2.0387 hold 0.0004
    fill bound hdr_on fast fill     setup 2.0219 hold -0.0083
    fill bound hdr_on slow no fill  setup 0.3258 hold 0.2882
    fill bound hdr_on slow fill     setup 0.3016 hold 0.2943

============================ =================== ===================
mode, corner                 setup WNS (ns)      hold WNS (ns)
============================ =================== ===================
hdr_on, slow                 0.3258 to 0.3016    0.2882 to 0.2943
hdr_on, fast                 2.0387 to 2.0219    0.0004 to -0.0083
hdr_off, fast                2.0387 to 2.0219    0.0072 to 0.0041
scan_shift, fast             6.3100 to 6.3094    0.0004 to -0.0083
============================ =================== ===================

The fill costs at most 24 ps of setup at the slow corner and 9 ps of hold
at the fast corner. Taken off sign-off's +0.338 and +0.032 ns, that leaves
+0.314 and +0.023 ns.

The own extraction reads hold 31 ps lower than sign-off's even without
fill (+0.0004 against +0.032 ns on the same path), so its absolute
figures are not sign-off figures, and only the difference within each
pair is used. The worst hold path is the configuration register
u_aon.u_config.kernel_scale to u_core.u_solver.gamma_1. Sign-off was not
rerun with the fill, since its extraction does not read it.
