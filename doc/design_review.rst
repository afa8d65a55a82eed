==============================
teignmouth_hdr design review
==============================

The architecture was reviewed against the requirements before design work
began, and the specification was reviewed again once it was written. Both
reviews worked concrete cases through the plan and kept only faults that a
case could show. Findings DR-1 to DR-15 come from the first review and SR-1
to SR-4 from the second. Functional ECO 1, the 165 MHz grade, the power
recovery, the spare cells, metal-only ECO 2 and the control of release 2.5
had reviews of their own, whose findings are ER-1 to ER-4, GR-1 to GR-4,
PR-1 to PR-5, SP-1 to SP-5, E2-1 to E2-5 and CR-1 to CR-8 below.

Every finding is fixed in the specification, except DR-7 and CR-4, where
the reason for having no fix is given. A finding stays open until the test or run that
covers it exists and passes. Bench runs are named by their ``+test``
argument.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
     - state
   * - DR-1
     - Output rows R-3 to R-1 are built during the first three blanking
       lines, when packets may arrive. A ratio packet in the second of them
       would scale the rest of row R-2 with a new ratio although its samples
       were linearized with the old knees, and an update that takes several
       packets would be seen half done.
     - serious
     - Packets write only the programmed registers. The working copy that
       the units read loads at the input start of frame (see SR-1).
     - Bench run ``packets``: ratio, threshold and kernel-scale packets
       in blanking line 1 and split over several lines; the last
       three rows follow the old set and the next frame the new
       one, bit-exact against the model.
     - closed
   * - DR-2
     - With linear 20-bit quad values, gradients span 2^20 and tensor
       products 2^40. No 16-bit scaling keeps both a dark edge of about 100
       to 140 (lost as zero) and a bright one (clipped).
     - serious
     - Gradients are taken on a 12-bit log2 of the quad value, so 16-bit
       terms and one regularizer serve every exposure.
     - Bench run ``contrast``: a dim low-contrast edge and a bright edge
       in one frame, bit-exact against the model.
     - closed
   * - DR-3
     - Writing the oldest slot at the address being read makes the read
       wait for the word to be complete (clock 2a+4 for word a, with the
       read due at 2a). Every stored row arrives four clocks late and D
       grows to 41.
     - serious
     - Writes go to the oldest slot three words behind the current read
       address, in the clock of each pair that has no read.
     - RTL assertions in the line buffer (one access per SRAM per clock,
       no word overwritten before its last read), checked in the
       four-state simulator runs of the bench; ``+test=workload``
       measures 3408 clocks.
     - closed
   * - DR-4
     - The isolation, switched reset and clock enable flops are on chains 8
       and 9. A 0101 pattern shifted through them switches the clamps on
       scan_out[7:0] on and off and resets the switched chains every second
       clock.
     - serious
     - In test mode isolation is forced off, the domain clock gate forced
       open and the switched reset taken from pix_rst_n. The scan_shift mode
       fixes test_mode at 1 and, since run r18, leaves scan_en free.
     - Netlist scan shift simulation (``make check-scan``): all ten
       chains shift alternating and random data together on the
       routed netlist.
     - closed
   * - DR-5
     - Take a highlight where only the four diagonal short-exposure taps
       (+-1, +-1) are below saturation, at a strong edge. Their weights
       round to zero in the 8-bit table, so four valid taps give a zero
       weight sum and the divide is undefined.
     - serious
     - An unflagged tap weighs at least 1, and a zero weight sum gives the
       scaled centre sample whatever the flags (release 1.0; release 1.1
       gives the quad's value, see ER-1).
     - Bench run ``saturation``: the diagonal-highlight case at a strong
       edge (61 pixels) and windows with every tap flagged,
       against the model.
     - closed
   * - DR-6
     - A grid region that ends exactly on a row edge gets no vias on its
       outer rail. At the domain boundary that rail is the shared VSS, so
       the clamp row and the lowest switched row have no ground.
     - serious
     - The grid regions overlap the boundary by about 0.7 um, or a script
       adds the boundary rail's vias. Each region keeps its own straps.
     - check_power_grid on VDD_AON, VDD_HDR and VSS in CI (``make check-
       grid``), and sign-off's grid check on the routed layout.
     - closed
   * - DR-7
     - The bypass delays the stream by a few clocks and the HDR path by
       three lines plus D, so a frame's output moves by three lines when
       the mode changes.
     - serious
     - No fix. Holding three raw lines in the bypass would take about
       74,000 always-on flops or six SRAMs, and all SRAMs are switched. We
       apply the fixed-latency requirement to the HDR path only. The bypass
       latency is stated (3 clocks), the mode changes only at an input start
       of frame, and the integration notes give the frame at a change.
     - Bench run ``power``: bypass at exactly 3 clocks, HDR at 3P + 36,
       mode changes only at a start of frame, no frame cut.
     - closed
   * - DR-8
     - Stages were sized for 6.1 ns of logic, forgetting clock to Q, setup
       and the scan mux. Only about 5.3 ns remain, which costs the divide a
       sixth clock and used up the latency margin.
     - serious
     - Every stage is sized for 5.3 ns of logic, and the latency budget was
       redone at 36 clocks with a two-clock look-ahead.
     - Placed timing at the slow corner met with +0.443 ns (run r01).
       Routed sign-off timing is tracked in the run records.
     - closed
   * - DR-9
     - The array region packed 65,000 cells into 1.81 mm2: 62% before scan,
       about 80% once scan, clock tree and repair buffers are added, against
       28 to 48% elsewhere on the die.
     - serious
     - The tensor tier now sits at x 60 to 1285 um, which frees the
       south-east corner below the middle band for the array. The array
       region grows to about 2.1 mm2.
     - Placement density by region in the run records: the array region
       holds 56% of its free area (runs r01, r06).
     - closed
   * - DR-10
     - The stacked vias under 10 um TopMetal1 straps at a 25 um pitch took
       20 to 30 um of each 60 um channel on Metal2 to Metal4. About 150
       tracks were left for some 120 nets, clock and scan.
     - serious
     - Narrower TopMetal1 straps (4 um every 50 um per net) stand over the
       SRAMs, never over a channel, and the line-buffer channels widen to
       70 um.
     - Global-route overflow in the run records: 645 tracks over the
       adjusted capacity remain in the channels, all with free
       tracks, and detailed routing closes with no violation (run
       r06). For the static drop the straps later grew to 16 um and
       run whole over the channels, with one via stack per rail and
       net inside each channel as before; detailed routing again
       closes with no violation (run r11).
     - closed
   * - DR-11
     - A single product tree and weight tree cannot serve both pixels of a
       pair in one clock, since each pixel has its own flags, so the
       throughput halves.
     - minor
     - Four trees: products and weights for each pixel.
     - Bench run ``saturation``: 3890 pairs whose two pixels are flagged
       differently.
     - closed
   * - DR-12
     - Eight strips with four 70 um channels come to 1230.24 um, more than
       the 1230 um set aside, before any halo.
     - minor
     - The tensor channels narrow to 65 um with 5 um between pairs, which
       gives 1225.24 um from x 60 um.
     - The floorplan check in CI (``make test-floorplan-check``) and
       sign-off's macro check.
     - closed
   * - DR-13
     - A TAPS value between shells (11, say) takes the taps at (+-2, 0) but
       not (0, +-2), which biases the kernel toward one axis before any
       steering.
     - minor
     - Only complete distance shells are accepted: TAPS of 9, 13, 21 or 25.
     - An elaboration-time error on any other TAPS in the regression array; the
       model and the bench run at TAPS = 21.
     - closed
   * - DR-14
     - A mid-frame bist_start begins BIST accesses while the pipeline still
       uses the SRAMs. The datasheet's quiet clock around a change of
       A_BIST_EN is broken, and the test data replaces the buffered rows.
     - minor
     - The test starts only when no HDR frame is in flight, and both memory
       enables are held low in the clocks either side of a change of
       A_BIST_EN.
     - Bench run ``bist``: bist_start in mid-frame; the frame leaves
       intact, then the test runs and passes.
     - closed
   * - DR-15
     - The SRAM inputs (A_DIN, A_BM, A_ADDR, about 2,400 pins) need about
       1 ns of hold at the slow corner, more than the 0.5 to 0.6 ns planned
       for at the fast corner.
     - minor
     - The SRAMs get their clock 0.5 to 0.8 ns ahead of the registers that
       feed them, which also helps the read path. Delay cells in the
       channels make up any rest.
     - Sign-off hold at the SRAM inputs, slow and fast corners, after the
       clock tree (run r07).
     - closed
   * - SR-1
     - A second working copy loaded only when output row 0 began, so the
       tensors of the first quad row, which are formed earlier, used the
       previous frame's configuration.
     - serious
     - A single working copy loads at the input start of frame. This is
       safe because the three idle lines let the previous frame's last row
       leave first (P > D + 1024).
     - Bench run ``packets``, as for DR-1.
     - closed
   * - SR-2
     - A power-down request just before a start of frame lost that frame,
       because the power control on pm_clk acted on idle status that was
       already stale.
     - serious
     - The decision is taken on pix_clk. The synchronized request makes the
       next start of frame a bypass frame, and pix_clk logic reports the
       pipeline drained before the power control isolates.
     - Bench run ``power``: the request falls three clocks before pi_sof
       and that frame leaves whole through the bypass.
     - closed
   * - SR-3
     - An always-on signal held high into the switched region drives the
       unpowered rail through the antenna diodes that routing places at
       sinks inside the region.
     - serious
     - AND gates in the strip hold every always-on signal into the switched
       domain low while the rail may be off, and test_mode overrides them.
       Timing, LVS and logic simulation cannot show this fault.
     - ``make test-boundary-check``: every net into u_core in the
       synthesized netlist comes from an input gate or the domain
       clock gate, and a faulty netlist is rejected.
     - closed
   * - SR-4
     - A frame can start while the memory test owns the SRAMs.
     - serious
     - A frame that starts while the test is pending or running is a bypass
       frame, and a power-down waits for the test to finish.
     - Bench run ``bist``: pi_sof and a power-down request during the
       test; the frame leaves through the bypass, the test passes
       and pm_hdr_ack falls after it.
     - closed

Functional ECO 1
================

Functional ECO 1 gives a pixel whose every tap is flagged its quad's value
instead of its scaled centre sample (specification, section Regression and
divide). It changes the architecture of the regression input, so it had
the same review as the plan. Findings ER-1 to ER-4 come from that review.

The ECO is made as patches to a copy of the frozen RTL, model and bench.
Its bench runs are those of the ECO's sign-off configuration, named by
their ``+test`` argument as above.

.. list-table:: Findings of the ECO review
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
     - state
   * - ER-1
     - A rule on the centre sample's ``sat`` alone stripes a mixed quad.
       With RATIO0..3 = 1, 4, 64, 255, SAT_LEVEL 4000 and NOISE_LEVEL 256,
       a radiance of 16,200 saturates positions 0 and 1 and leaves
       positions 2 and 3 dark, so every tap is flagged. Even rows then give
       2^20 - 1 and odd rows 0.
     - serious
     - The quad rule, with one saturation bit per pair formed at window
       entry from the four samples of the pair's quad.
     - Bench run ``saturation``, frame ``mixed_quad``: that radiance at
       those settings gives 2^20 - 1 on both rows of every quad,
       bit-exact against the patched model.
     - closed
   * - ER-2
     - Forcing the value at the lane product changes the product registers
       of the centre lanes, an 8 x 20 multiply cone of about 1,000 cells to
       copy and remove. Adding ``sat`` as a field of the window's sample
       records moves every flop index there.
     - serious
     - The value is forced on the two centre sample registers ahead of the
       multiply, and the saturation bits are registers of their own. The
       ECO's goals come from a dry run of the ECO script.
     - The ECO sign-off's frozen check and its goals on cells_added,
       cells_removed and nets_rerouted (157, 1 and 469 against 175, 10
       and 525), and equivalence of the ECO netlist with the patched RTL
       (sign-off's equiv, and ``make eco1-equiv`` in CI), runs r25 and r26.
     - closed
   * - ER-3
     - A saturation bit that rides with the flag (two registers) meets the
       product stage one clock before its sample (three registers), so it
       belongs to the next pair.
     - minor
     - The saturation bit has the same register count as the sample path
       it joins.
     - Bench run ``saturation``, frame ``flagged_pairs``: fully flagged
       dark and clipped pairs side by side in both orders, bit-exact
       against the patched model. Frame ``flagged_borders`` of run
       ``frame_edges`` does the same at the first and last rows and
       pairs.
     - closed
   * - ER-4
     - The leaf clock buffer nearest the window can be on the SRAM branch,
       about 0.6 ns early, which breaks hold. A lane flop outside the
       lanes' clock gate no longer matches the gating of the RTL.
     - minor
     - Each added flop is clocked from the leaf of the register it follows,
       under the same gate.
     - Hold and setup of the ECO layout at both corners in every mode
       (slow setup +0.195 ns, fast hold +0.0326 ns, as release 1.0's), the
       clock slew and fanout checks, and equivalence with the clock gates
       proved as enables, runs r25 and r26. A first layout that put both
       window flops on one leaf failed the clock slew check (run r24).
     - closed

Speed grade 165 MHz
===================

The 165 MHz grade changes no function, but it moves every timing and
supply budget of the block, so the specification's section Speed grade
165 MHz had the same review as the plan. The review worked cases through
that section with the requirements, the specification and release 1.1's
documents, runs and RTL. It found the section's own arithmetic sound
(164.99 MHz, 4.73 ns of logic a stage, 0.607 ns less slack, the SRAM read).
Findings GR-1 to GR-4 come from it, and the specification carries each
fix. The grade's release runs cover them, r35 for release 2.0 and r40
for release 2.1.

.. list-table:: Findings of the speed-grade review
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
     - state
   * - GR-1
     - The grade is not a drop-in at the supply. Release 1.1's integration
       notes leave the chip's mesh 0.459% on VSS and 0.551% on VDD_HDR.
       With 10% more current the block's drop at 1.25 times the workload
       grows from 1.545% to about 1.70% on VSS and the chip's part to
       about 0.505%, 2.20% together against the 2% limit, and VDD_HDR
       grows alike. The busiest VSS tap reaches about 65.7 mA, 73% of
       the limit of nine TopVia2 cuts, and a load switch rated for 180 mA
       must carry about 200 mA.
     - serious
     - The block's own drop at 1.25 times the grade's power is held to
       1.49% on VSS and 1.39% on VDD_HDR by a stronger grid. The
       integration notes give the chip the measured tap currents
       (busiest 70.4 mA, so eleven cuts a tap), 199 mA for the load
       switch and the shares of all three rails. Three grids were tried
       (run r28). Release 2.0's met VDD_HDR (1.282%) and missed VSS
       (1.629%, run r35), where the solver read the single VSS strap over
       slot 4's channel as joined to the grid at its top end alone (run
       r36). Release 2.1 has Metal5 of both nets over every pin channel
       and drops 1.344% on VSS and 1.163% on VDD_HDR (run r40).
     - Sign-off's ir check at the grade's workload, and the IR summary
       (``make ir-maps``), which checks both shares (both pass, run r40);
       integration notes, section Supplies.
     - closed
   * - GR-2
     - The lane fix first planned, a carry-save product split over two
       stages, cannot keep both latency and area. The weight is
       registered a stage ahead, so the 8 x 20 product fills its own
       stage. Split into the adder trees, it gives each tree 42 terms,
       and three 3:1 steps reduce at most 27 to one, so a fourth clock
       would make the latency 3409. Split into the weight stage, the
       register holds sum and carry, about 2,350 flops or 115,000 um2,
       over 8% of the cell area against the 5% allowed for the speed
       fixes.
     - serious
     - The product stays in one stage. Where it must be faster, it takes
       a Booth-recoded form (digits recoded in the weight stage) with a
       fast final adder. One lane is synthesized alone against the
       4.73 ns stage before the RTL changes. Run r27 found every form at
       3.5 to 3.7 ns, so the lane stays as released.
     - Run r27 (the lane alone and in the regression array at 4.73 ns);
       the routed timing of the lanes at sign-off; ``+test=workload``
       measures 3408 clocks on release 1.1's bench. In run r35 no lane
       endpoint is among the failing or worst ones, and latency is 3408.
     - closed
   * - GR-3
     - A register behind the pixel pins changes the mode of the
       start-of-frame pair. The worst ``pi_*`` path at 6.06 ns ends at
       ``bypass_frame``, which loads with ``hdr_frame`` from
       ``pi_valid``, ``pi_pkt`` and ``pi_sof`` on the edge that takes that
       pair. Behind a register both load a clock late, so after a wake
       the start-of-frame pair leaves as a bypass frame of one pair and
       the HDR frame enters without its start.
     - minor
     - No register on a ``pi_*`` path. The gate and the two frame-mode
       flops, with the packet decoder, are drawn to the west pins after
       global placement (commit b082a04).
     - ``pi_*`` setup and hold at the slow and fast corners in sign-off
       (0.115 to 0.213 ns short in run r31, before the placement change;
       +0.677 ns setup and +0.164 ns hold in run r35); bench run
       ``power``, whose mode changes come at a start of frame (passes).
     - closed
   * - GR-4
     - The checks keep 150 MHz. The reset-release and crossing bounds
       were ``set_max_delay 6.667``, over the grade's 6.06 ns, and the
       same interface constraints are read in scan_shift. The netlist
       benches and the views check clocked pix_clk at 6.667 ns, so the
       grade's own checks would have run at 150 MHz.
     - minor
     - Functional bounds are one period, 6.06 ns, and scan_shift keeps
       its own (6.0 ns). The pix_clk period is set once, in
       ``design.json``, which the constraints, the netlist benches and
       the views check read.
     - Sign-off's exceptions and crossings checks; the netlist benches
       and the views check, which print the period they ran at and fail
       at any other than ``design.json``'s. All pass in run r35 at
       6.06 ns.
     - closed

Correlation with sign-off
-------------------------

The ECO of release 1.1 read its comparator path 0.43 ns better in the
router's extraction than sign-off did, and the grade leaves no room for
such a gap. This was found by a run and not by the review. Run r30
compared sign-off's 200 worst setup endpoints of hdr_on at the slow corner
with the flow's timing of the same layout (run r29's). The flow read 132
of them more than 50 ps better, 69 ps on average and up to 0.348 ns.

The timers agree, since sign-off's own parasitics in the flow's timer give
sign-off's slack within 10 ps. The gap lies in the flow's parasitics,
whose via resistances were a tenth of the kit's (2 against 20 ohm a cut
on Via1 to Via4) and whose capacitance was nominal at both corners, where
sign-off takes 1.12 times it at the slow corner and 0.88 at the fast.
The ECO stage now repairs on an extraction made as sign-off makes it,
with the kit's via resistances, and ``make correlation`` repeats the
comparison on any final layout.

In run r31, the first closure run with that change, the ECO's setup repair
gained little, and the router's estimates before it still read 0.2 to
0.3 ns better than sign-off. The router's estimates and extraction now
take the kit's via resistance as well, and placement and global routing
keep 0.3 and 0.2 ns of setup in hand (commit eddc977). On run r32's
layout the ECO's extraction gave sign-off's slack within 47 ps on every
one of the 200 endpoints, and the router's own reading was 24 ps
optimistic on average (run r30). The first ECO round's own buffers then
cost up to 0.26 ns on untouched paths (run r33), which a second round on
a fresh extraction mends (run r34).

Power recovery (release 2.2)
============================

Release 2.2 brings the 165 MHz grade back within release 1.x's power
budget, and the specification's section Power recovery: release 2.2 had
the same review as the plan, with release 2.1's RTL, documents and runs.
The review found the gate enable timing (about 4.2 ns left for enable
logic at 6.06 ns), enable hold, power-down with the new gates,
equivalence and the SRAM's zero clock power while disabled sound.
Finding PR-1 rests on release 2.1's power in the window, which run r42
measured on its layout (225.48 against 198.37 mW). Release 2.2's run r48 covers every finding: 195.95 mW
and the drop shares in the window (PR-1), the bench's workload and
frame_edges runs on the RTL and the final netlist (PR-2), a mutant draw
with no survivor in new logic (PR-3), eleven TopVia2 cuts at 64.8% of
their limit on the busiest tap and 200 mA through the load switch (PR-4),
and scan shift through all ten chains, power-down with eight lines and
wake, and sign-off's structure and slack checks (PR-5).

.. list-table:: Findings of the power-recovery review
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
     - state
   * - PR-1
     - The power figure was a whole-run average. The workload run has
       11,275 of its 44,043 clocks without a pair (configuration, wake,
       an idle line, drain), so savings in idle clocks counted more than
       at the chip, and the drop, tap currents and load switch of every
       release were taken about 12% below the frame's steady state
       (release 2.1: 198.37 against 225.48 mW, run r42).
     - serious
     - The specification's limits take power and static drop over the
       frame's steady state, clocks 4739 to 37299, with the goal at
       204.5 mW there. The integration notes give the supply figures in
       that window and say how far earlier ones understate it.
     - Sign-off's power and ir checks in the window on release 2.2
       (run r48); run r42 re-measures release 2.1 there; the IR
       summary's shares at the window's power.
     - closed
   * - PR-2
     - Gating by the input pair's valid freezes the frame's last three
       output rows, which are formed in the drain lines, where pi_valid
       is low on all 1,124 clocks.
     - serious
     - No bank after the line buffer takes an enable from the pair's
       valid. The delay entries are clocked by a free-running one-hot
       select, every clock, pair or not; the regression keeps its gate,
       which follows the row control's window_valid.
     - Bench runs ``workload`` and ``frame_edges``, every output row
       checked, on the RTL and on the final netlist (sign-off's bench
       and gatesim in run r48).
     - closed
   * - PR-3
     - The plan's first premises were wrong: quad-rate banks load on
       every pair clock, the array's gate already stops it in blanking,
       and most other flops have no load condition, so gating alone
       would give power-only gates whose stuck-open mutants cannot be
       seen at the ports.
     - serious
     - The reductions follow the measured breakdown (run r42, landed
       with its estimates before the RTL change): the sample delay as a
       buffer of gated entries, which also takes over the regression's
       two sample stages, and the configuration banks gated by their
       loads. No power-only gate was added.
     - Run r42; the mutant run of run r48, with any survivor in new
       logic listed in ``signoff/pending``.
     - closed
   * - PR-4
     - Nine TopVia2 cuts a tap do not serve: release 2.1's busiest VSS
       tap carries 55.9 mA at 198.37 mW, more in the window.
     - medium
     - The cut count and the load switch current come from release
       2.2's IR run in the window, with release 2.1's 70% headroom rule.
     - Run r48 and the integration notes' tap table.
     - closed
   * - PR-5
     - test_mode on a new gate would break capture and the power-down
       check, which expects one test input into the core.
     - medium
     - Every new gate takes its domain's scan enable on SCE (the core's
       gated scan enable for the delay entries, scan_en in the strip for
       the configuration) and none takes test_mode.
     - Scan shift through all ten chains, the power-down simulation with
       eight lines and wake, and sign-off's structure and slack checks on
       the final netlist (run r48).
     - closed

Spare cells (release 2.3)
=========================

Release 2.3 adds spare cells to release 2.2 for a metal-only ECO, and the
specification's section Spare cells: release 2.3 had the same review as
the plan. Findings SP-1 to SP-5 come from it, and the specification
carries each fix. Run r49 is the first placed layout with spares, run r50
the first sign-off of a routed one, and run r51 release 2.3's layout.

.. list-table:: Findings of the spare-cell review
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
     - state
   * - SP-1
     - A module of 85 um fits in no SRAM pin channel, which has 60 to 65 um
       free inside its halos. With modules only outside the tiers, a
       register at an SRAM pin near the top of a line-buffer channel is
       about 600 um from the nearest module, and a metal-only hold fix
       there needs over a millimetre of wire. Moving the tier's grid points
       to its edges instead piles about 50 modules into the edge rows of
       the middle band.
     - serious
     - Grid points on a tier are dropped, except the lowest row's points on
       the tensor tier, which move into the band of the input stage below
       it. Each of the ten channels gets two modules, at one third and two
       thirds of its height, each split into halves of 41.76 and 43.20 um
       on two adjacent rows. The distance bound is stated by region: 200 um,
       and 210 um in the channels, whose ends lie 198.8 um from the nearer
       module's centre.
     - The floorplan check's worst distance per region (``make
       check-floorplan``). On the placed layout of run r49: 127.5 um
       outside the tiers, 201.8 um in the channels and 163.1 um in the
       strip, all within their bounds. On the final layout of run r51
       (``make check-floorplan-final``, in ``make ci`` and ``make
       signoff``) the same three figures.
     - closed
   * - SP-2
     - The power-down simulation makes the switched flops unknown through
       the chains and counts every switched flop. The spare flops are on
       no chain and their ties keep them at 0, so they read 0 with the
       rail off and the check would fail on its first run with spares.
     - serious
     - The simulation makes the switched tie outputs unknown while the rail
       is off and counts the spare flops among the switched flops. They
       must read unknown with the rail off and 0 after wake.
     - The final-netlist power-down simulation (``check-power-down`` in
       ``make test-netlist-checks``): power-down, eight lines and wake. On
       run r51's final netlist 222 of 222 switched spare flops and 3,905
       switched tie outputs read unknown with the rail off, the spare flops
       0 after wake and the 50 always-on ones 0 throughout; the bad case
       with a switched spare flop reset from an always-on tie fails.
     - closed
   * - SP-3
     - Every always-on signal into the switched domain passes an AND input
       gate (specification, section Isolation and input gating), which the
       spare plan left out. The modules had no AND cell, and a NAND with an
       inverter after it fails the power-intent check's rules on parity and
       names.
     - serious
     - Each strip module holds two sg13g2_and2_1. The domain boundary and
       power-intent checks recognize a clamp or input gate by its
       structure, an AND gate in the strip with the clamps' or input gates'
       enable on its other input, and each is seen to fail on a wrong one.
     - ``make test-boundary-check`` and ``make test-upf-check``, each with
       bad cases built from spare cells (a NAND with an inverter, an AND
       on a tie, a clamp on the wrong enable), which fail, and a crossing
       built rightly from a strip module's AND gates, which passes. Both
       pass on run r51's final netlist with its 2,503 spares.
     - closed
   * - SP-4
     - The strip's spares cannot build one configuration register. A 12-bit
       field needs 24 always-on flops (programmed register and working
       copy) and the strip holds 18. Switched spare flops lose their state
       at power-down, and the block must wake without reprogramming.
     - medium
     - A spare bank beside u_config (32 sg13g2_sdfrbp_1, 16 sg13g2_mux2_1,
       8 sg13g2_and2_1 and their ties), and a tiehi in every module.
     - The floorplan check's counts by type and region: a bank of 85
       cells with 32 flops. Its centre is 96.3 um from the centroid of
       u_config's cells, within the check's 150 um (run r49).
     - closed
   * - SP-5
     - Names alone leave switched spares in the always-on domain. The flow
       puts cells into groups by path only at the floorplan, and later puts
       the cells outside both groups into the domain of the nets they
       serve. A spare, with tied inputs and open outputs, serves none, so
       it would land on VDD_AON inside the switched region and stop the
       place stage.
     - medium
     - The spare stage puts each cell into its group and onto its rail
       when it creates it, and every later stage's spare check holds group
       and rail.
     - The spare check in every stage's save, which ``make
       test-spare-check`` shows stopping on nine faults put into the
       placed layout; the domain placement check after placement, clock
       tree, routing and each ECO round. Both stop the flow, and run r50
       ran through to its final layout. Sign-off's grid and lvs checks
       passed on run r50.
     - closed

Metal-only ECO 2 (release 2.4)
==============================

Release 2.4 makes a full-scale raw sample saturate, with the register
RAW_CLIP_OFF to turn the rule off, as a metal-only ECO on release 2.3's
routed database from its spare cells. The specification's section
Metal-only ECO 2: release 2.4 had the same review as the plan, and
findings E2-1 to E2-5 come from it. Run r54 is the insertion study and
gate table, run r56 the dry run, run r57 the ECO's whole sign-off and
run r59 the release run.

.. list-table:: Findings of the ECO 2 review
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
     - state
   * - E2-1
     - The ECO routes into release 2.3's metal fill. The final stage fills
       Metal1 to Metal5 before it saves, so a 200 um ECO net finds no
       track or shorts to a fill square.
     - serious
     - The patch stage deletes the Metal1 to Metal5 fill before the
       changed nets are routed, and the final ECO stage puts it back with
       the final stage's own rules file. Fillers, decap and base-layer
       fill stay.
     - Run r56: the changed nets routed with 0 router violations and 0
       antenna violations; sign-off's frozen base_layers, TopMetal1 and
       TopVia1 items with 0 changes; the per-layer GDS comparison finds
       Metal1 and the base layers unchanged. The fill bound, measured
       again on release 2.4 (run r59), takes 34 ps from the ECO's slope
       bit 7 and leaves setup at +0.179 ns.
     - closed
   * - E2-2
     - Incremental routing moves neighbours and clock trunks, and the dry
       run timed only the ECO's paths, while fast hold in scan_shift has
       +0.068 ns and a metal-only fix has one delay cell a module.
     - serious
     - The changed nets are routed in a scratch session in which every
       other net is held as special wiring. A net whose Metal1, Via1 or
       Metal2 wiring covers a used spare's output, which was open in
       release 2.3, is routed again with them; clock nets stay held.
     - Run r56: 124 changed nets and 10 others with new wiring (13 routed
       again, 3 of them as before), no clock net among them; the worst
       endpoints of every mode and corner as release 2.3's, but for the
       ECO's own path in hdr_on at the slow corner (+0.213 ns); hold in
       scan_shift +0.068 ns as before. Sign-off's nets_rerouted is 135,
       under the goal of 150.
     - closed
   * - E2-3
     - The OR on the saturating select sits on the stage's last-arriving
       carry, drives twelve bits through a buffered tree, and no
       metal-only remedy takes back a gate delay.
     - serious
     - Both places were timed on release 2.3 first (run r54): register 2
       has 0.76 to 1.14 ns at the OR's late input, register 3 0.43 ns at
       linear_pair. The RTL patch is written at register 2.
     - The ECO's paths keep at least +0.211 ns of setup at the slow corner
       (``make eco2-paths``) and sign-off's slack passes (run r56).
       Sign-off's equiv left one regression register undecided against
       the patched RTL's plain synthesis (run r56); with that synthesis
       built like release 2.3's, sign-off's equiv and rtl pass (runs r60
       and r61), and the project's one-step proof passes too.
     - closed
   * - E2-4
     - The spares near the input stage cannot supply the logic as
       counted. A 13-input AND a pixel with the enable's sense, the ORs
       and buffers for raw_pair nets at their fanout limit need about 26
       cells, and the band under the tensor tier holds few modules.
     - serious
     - The gate table takes 51 spares from five switched modules, two
       strip modules and the bank. The ties turn a21oi, o21ai, mux2 and
       xor2 cells into two-input gates, so the two 13-input ANDs and four
       ORs fit. The enable is the working copy's inverted output.
     - The gate report (run r54): every tapped net at 8 loads or fewer,
       so no buffer is needed. Sign-off's electrical check passes
       (fanout, slew, capacitance).
     - closed
   * - E2-5
     - A split of a full clock leaf moves an existing sink behind the new
       buffer, which fails the frozen clock-tree check and delays that
       flop. A new switched flop wired to the switched reset fails
       equivalence, since offset has no reset.
     - serious
     - The two new flops take leaves of the programmed and working clocks
       that had a free slot, so no sink moves and no buffer is hung.
       Register 2 needs no new switched flop.
     - Sign-off's frozen clock_tree passes with the two new sinks under
       except (run r56). The power-down simulation passes on release
       2.4's netlist, with RAW_CLIP_OFF kept through wake.
     - closed

Control of release 2.5
======================

Release 2.5 changes the always-on control at resets and power-down: the
stop of a started power-down outlasts ``pix_rst_n``, an HDR frame started
in the two clocks before the OFF state of ``pm_rst_n`` reaches pix_clk
leaves as a bypass frame, the drain report holds and refuses a later
memory test, and the clamps, input gates and switched reset are ordered
on pix_clk. Its first version had the same review as the plan, worked on
the specification's sections Frame mode, Power-down and wake, Isolation
and input gating, Resets and Memory test, on the interface, and on
directed simulations of the RTL with the synchronizers forced to resolve
late where the documents allow it. Findings CR-1 to CR-8 come from it.
Bench runs are named by their ``+then`` argument.

.. list-table:: Findings of the release 2.5 control review
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
     - state
   * - CR-1
     - After ``pix_rst_n`` with the domain on, a ``pi_sof`` on the third
       clock that takes ``pi_*`` is taken as HDR while the switched reset,
       which releases from its synchronizer two clocks later, still holds
       the core. No pair leaves, ``frame_in_flight`` stays set, and every
       later power-down and memory test waits until a reset.
     - serious
     - An HDR frame and the test's start also need the switched reset
       released. A frame on the first four clocks that take ``pi_*`` is a
       bypass frame (interface, section Resets).
     - ``pix_reset_sof``: frames on the 3rd to 7th edges after
       ``pix_rst_n``, four bypass and one HDR, each whole, and a
       power-down after them.
     - closed
   * - CR-2
     - A power-down that a returned request leaves waiting across
       ``pix_rst_n``: the stop is set again only on the third clock that
       takes ``pi_*``, so a frame on that clock is taken as HDR and the
       report waits for it (with CR-1, for ever).
     - serious
     - With CR-1's mend no HDR frame starts before the stop is set again,
       and the report comes on the sixth clock.
     - ``request_return`` (drain report on the sixth edge, fall of
       ``pm_hdr_ack`` 19 to 21 edges after it, wake), ``pix_reset_sof``.
     - closed
   * - CR-3
     - The power control's record of the request seen low in ON is set
       when the request returns within two pm_clk cycles before
       ``pm_hdr_ack`` rises, while pix_clk keeps the block on. A later
       ``pix_rst_n`` then powers the block down against a high request.
     - serious
     - The record is pix_clk's own stop, kept in a copy fed by
       synchronizers of its own and cleared only by both resets together,
       also in test mode. The power control keeps no record.
     - ``wake_return`` (six phases of the return, then ``pix_rst_n``);
       ``request_return`` in the test_mode run.
     - closed
   * - CR-4
     - When the power state's synchronizer resolves a cycle late, a frame
       whose ``pi_sof`` is taken on the first edge after ``pm_rst_n``
       falls becomes an HDR frame that ends with no pair.
     - serious
     - None in the logic: the bypass's fixed latency of three clocks
       leaves no time to take the frame's first pair from the bypass once
       the state is known a clock later. The documents give this outcome
       (interface, section Resets). The nominal case is a whole bypass
       frame.
     - ``pm_reset_sof`` (nominal resolution); the late case is not in
       the bench, which cannot force a synchronizer.
     - open
   * - CR-5
     - A request that returns within the last pm_clk cycle before
       ``pm_hdr_ack`` falls gives the wake's rise on the 18th or 19th
       edge, not the 17th.
     - minor
     - The plan gives the later edges for that case.
     - Plan, section Power-down and wake.
     - closed
   * - CR-6
     - ``bist_done`` after ``pm_rst_n`` under a test, or after a refused
       request, comes on the fourth clock when a synchronizer resolves
       late.
     - minor
     - The documents say three clocks, or four when a synchronizer
       resolves late.
     - Interface, sections Requests that meet and Test mode.
     - closed
   * - CR-7
     - ``pm_hdr_ack`` falls at once on ``pm_rst_n``, but the clamps and
       input gates close two or three pix_clk edges later, and nothing
       kept VDD_HDR up until then.
     - minor
     - The load switch must stay closed for four pix_clk cycles after
       ``pm_rst_n`` falls (interface, section Resets; integration notes).
     - Documents.
     - closed
   * - CR-8
     - The interface said that an HDR frame cut by ``pm_rst_n`` in test
       mode is still finished in the switched domain, which in fact gets
       a short frame.
     - minor
     - The interface says what happens: the next HDR frame starts afresh
       and is not affected.
     - ``test_mode`` run (the HDR frame after the cut and wake).
     - closed
