====================================================
r56: ECO 2 dry run on release 2.3's routed database
====================================================

The first build of release 2.4's layout from the committed stages (commit
dcdaf96 and later), on release 2.3's final database as ``make final``
rebuilt it on this machine (DEF checksum 5e5243b4), and the checks that
decide whether the change can go to sign-off: sign-off's timing, equiv,
rtl, frozen and goals groups (``signoff run
signoff/teignmouth_hdr_165_eco2.toml --only timing,equiv,rtl,frozen,goals
--out build/teignmouth_hdr_165_eco2/signoff_dry``), the function groups
(``make eco2-function``), the ECO's own path timing, the DEF comparison
and the project's equivalence proof.

Layout stages
=============

From the stage logs::

    eco: metal fill removed Metal1 146663 Metal2 206586 Metal3 130415 Metal4 116930 Metal5 128646
    eco: 56 cells of the gate table connected, 124 nets changed, wires of 70 destroyed
    spares: eco2_patch 2503 cells in place, fixed, in their groups and on their rails, 53 of them used as the gate table says
    eco: 13 nets over the used spares' pins routed again: _127_ _145_ net67642 net75191 net76634 net79032 ...
    eco: 119228 nets held as special wiring (2122427 shapes), 137 to route
    eco: router violations 0, antenna violations 0, unrouted 0
    def_splice: 137 nets spliced, 0 vias added
    fill: Metal1 146663 Metal2 206275 Metal3 130324 Metal4 116741 Metal5 128614

The stages take 6 s (patch), 20 s (routes) and 45 s (fill, database,
netlist), and the GDS merge and picture another minute. Three attempts at
the routes decided their method:

- With every other net held and nothing freed, the router stopped with
  DRT-0073: ``spare_grid_r00c05_mux/X`` had no access point. In release
  2.3 a spare's outputs are open, so other nets' wires were routed over
  them, while the tied inputs kept their tie wiring.
- Freeing every net with wiring on Metal1, Via1 or Metal2 within 0.5 um of
  any used spare pin freed 68 nets; with no halo, 18, among them the clock
  leaf ``clknet_leaf_193__048_``. Freeing only Metal1 and Via1 left the
  pin shut in again.
- The stage now frees the nets over the used spares' outputs only, keeps
  clock nets held, and routed clean with 13 nets freed.

Neither hold repair nor a layer jump for an antenna was needed.

Cells and nets
==============

``make eco2-compare`` against release 2.3's final DEF::

    def_compare: cells added 0, removed 0, moved 0, resized 0 (of 256070)
    def_compare: nets with other wiring 134, the change's own 124, beyond it 10

The 10 beyond the change are the freed nets whose new routes differ (3 of
the 13 came out as before): four repair-buffer nets, four input-stage
nets and two solver nets, none of them a clock net. Sign-off's frozen
check counts 135 nets rerouted. It also reads ``cells_added`` 2, which
a second run without ``clock_tree`` among the kept items read again
(``signoff_count_trial``); the instance lists of the two DEFs are the
same, so the figure counts the two spare flops that the ECO connects.
That goal stands as a ``tool:`` row in ``signoff/pending``.

Timing against release 2.3
==========================

``make worst-paths`` on the dry run against release 2.3's sign-off run
on this machine (the same figures as run r53): every worst endpoint of
every mode and corner is release 2.3's within 2 ps, but for one. In
hdr_on at the slow corner the ECO's own path is now the worst setup
endpoint::

    hdr_on      slow_1p08V_125C  setup  worst endpoint  +0.213 u_core.u_input_stage.slope[7]$_DFF_P_/D (setup, from u_core.u_input_stage.raw_pair[0]$_DFF_P_/Q)

It runs from raw bit 0 through grid module r00c07, a 336 um net to the
channel module tn3t1, the clip mux and the OR into slope bit 7. Release
2.3's worst, the tensor's ``above[42]``, reads +0.221 ns here (+0.220
ns). ``po_*`` setup fell by 7 ps at the slow corner (+1.785 to +1.778
ns), since the fill on Metal2 to Metal5 came back differently. Hold
stays at +0.068 ns (scan_shift, fast) and +0.106 ns (hdr_on, fast).

``make eco2-paths`` times every output of the gate table's cells on the
dry run's parasitics. In hdr_on the least setup is +0.211 ns (slope bit 7
of pixel 0) and +0.411 ns for pixel 1, the ORs into offset bit 11 have
+0.631 and +0.681 ns, and the always-on decode +1.725 ns at the slow
corner; the least hold is +0.130 ns (the programmed bit's own loop).
Every ECO path keeps the 0.1 ns of setup that the plan asks for. In
hdr_off the input gates hold the clip enable low, and the 37 pins of the
clip logic are not timed there.

Equivalence
===========

- Sign-off's rtl check passed (7 of 7). Its equiv check left one register
  undecided::

      ERROR equiv        5 of 6 items passed, 609 s
              error registers: 1 of 10954 registers' next states are undecided: u_core.u_regression.g_pixel[1].g_tap[16].u_lane.product[21]

  The register is in the regression array, outside the ECO's logic. equiv
  compares the final netlist with the patched RTL's synthesis, and the
  synthesis script, run again on release 2.3's RTL (from the repository
  and from a copy elsewhere), gives release 2.3's netlist byte for byte;
  on the patched RTL it builds every unit anew (regression 57,060 cells
  against 56,959, window 15,909 against 15,859). Two trial syntheses, one
  with the configuration change alone and one with the input stage's
  alone, moved every unit's count as well. The product bit's cone has 571
  cells in the patched synthesis and 639 in release 2.3's. A run of equiv
  alone with patience 10 in place of 3 left the same register undecided.
  This stands as a ``tool:`` row in ``signoff/pending``.
- The project's two-step proof (the patched RTL against its synthesis,
  then that synthesis against the final netlist) proved the first step
  and ended INCONCLUSIVE in the second, with 384 registers without a
  partner, since the two netlists name their registers differently.
- A one-step proof of the final netlist against the patched RTL (``make
  eco2-equiv``) ends ``Verdict: EQUIVALENT (exit 0)`` in 4 minutes. It
  replaced the two-step target for the ECO.

Function
========

``make eco2-function`` (lock, design, bench, coverage, mutants on the
patched copy): the bench passes 16 of 16 items, with the raw_clip run
after the packets run; coverage passes; the mutants are 25 of 30, the
same draw and the same five survivors as release 2.3's, none in the
ECO's logic. The mutant score stands in ``signoff/pending`` as for
release 2.3.

Not run here: drc, lvs, power, ir and the project's netlist and layout
checks, which run r57 and the release run cover.
