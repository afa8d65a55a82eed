=============================================================
r66: whole sign-off of the reviewed RTL's layout, scan_shift
=============================================================

The layout of commit 6a035a7's RTL with the ECO rounds of commit 69af95e
(final DEF eac82ea3, run r65), signed off whole with ``--record``
(sign-off 1.6d, 23 minutes 29 seconds beside other runs)::

    FAIL  crossings    11 of 12 items passed, 213 s
            fail unlisted/scan_shift: 7 crossings with no [[crossing]] entry: pm_rst_n (pm_clk) to u_aon.u_request_held_sync.q (pix_clk). ...
    FAIL  slack        60 of 63 items passed, 360 s
            fail removal/scan_shift/slow_1p08V_125C: -1.2116 ns (at least 0), pm_rst_n to u_aon.u_held_reset_sync.first_stage$_DFF_PP0_/RESET_B; 7 of 989 endpoints miss, by 5.818 ns in all
    SIGNOFF FAIL teignmouth_hdr_165 (not signed off): 27 passed; failed: crossings, slack; ...

Every other check passed: equiv, rtl, gatesim, bench (16 of 16),
coverage, mutants (26 of 30, 17 of 20), DRC, LVS, routing, antennas, IR,
power (194.69 mW), electrical and the goals. Setup was +0.1289 ns at the
slow corner.

Both failures come from test mode, where the reset synchronizers are
bypassed. The held stop's flops (its reset synchronizer's two stages, the
two synchronizers of the power state and the request, and ``stop_held``)
are cleared there by ``pix_rst_n | pm_rst_n`` directly. scan_shift times
``pm_rst_n`` on pm_clk, so its release at these pix_clk flops read 1.2 ns
short of removal, and the crossing check found pm_rst_n on pix_clk flops
with no entry.

The first remedy tried took the held stop's reset out of test mode (no
reset there; commit a21477a). That RTL gave a new layout (run r67), which
missed setup by 0.046 ns and a slew limit at sign-off. We went back to
6a035a7's RTL (commit 40ac594) and mended the constraints: ``pm_rst_n``
clears these flops only while ``pix_rst_n`` holds every other pix_clk flop
in reset, when each holds its reset value at its data input or is a
synchronizer stage, so their removal is not timed in scan_shift, and the
crossing is listed with scheme ``other``, which sign-off keeps for a test
mode that bypasses resets. The flow does not read scan_shift's
constraints, and it rebuilt this layout byte for byte (run r68).

The project's checks on this layout found three faults of their own,
each mended before run r68:

- ``check_power_down``: the model has RAW_CLIP_OFF but no gate table names
  its flops; it now finds the configuration's own RAW_CLIP_OFF flops
  (commit e3346b2) and passes.
- ``check_domain_boundary`` on the synthesized netlist: synthesis put an
  inverter pair on ``pi_valid`` at the top level, in neither module; such
  a buffer on an input port's net is now always-on (commit e3346b2), and
  the bad case holds one feeding the switched domain.
- ``check-floorplan-final``: 93 tensor-unit cells west of the tensor SRAM
  tier lie beyond 200 um, up to 229.0 um, from a spare module. The spare
  set is release 2.3's, whose grid drops its points on the tiers, and the
  miss stands in ``signoff/pending`` as ``spare_distance`` (commit
  00a4811).
