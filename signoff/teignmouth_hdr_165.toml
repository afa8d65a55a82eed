include = "signoff/teignmouth_hdr_165.limits.toml"
design = "design.json"
# About 100,000 cells and twenty SRAMs: every tool gets three times its time
patience = 3

# The build folder; a trial layout is judged with -D build=FOLDER
[vars]
build = "build/teignmouth_hdr_165"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The SRAM's slow view gives its read data outputs a max_capacitance of
# 6.4e-14 in a library whose unit is the picofarad, a limit that no load
# meets; the read registers at the pins are the only loads.
[[timing.macro_pin]]
name = ["*u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty's A_DOUT max_capacitance of 6.4e-14 pF is a value in farads, which no load meets"

# Over 10,000 cells the kit's extra rules run on one core for hours.
# The kit's density rules are chip-wide, and TopMetal2 belongs to the chip,
# whose mesh and fill over the block set its TopMetal2 density, so they
# are left out here as for any plain block. Run r14 applied them to the
# filled layout, and every rule but TopMetal2's passed.
[decks]
extra_rules = false
density = false

# MODES
[[mode]]
name = "hdr_on"
sdc = ["constraints/hdr_on.sdc"]

[[mode]]
name = "hdr_off"
sdc = ["constraints/hdr_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# PORT BUDGETS THE LIMITS LEAVE OPEN
# Memory test status goes to the chip on pix_clk like the pixel output.
[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["hdr_on", "hdr_off"]
output_ns = [0.0, 2.7]

# The handshake answer goes to the power manager on pm_clk.
[[timing.port]]
name = "pm_hdr_ack"
modes = ["hdr_on", "hdr_off"]
output_ns = [0.0, 16.0]

# Scan data in function: the same budgets as the pixel ports.
[[timing.port]]
name = "scan_in*"
modes = ["hdr_on", "hdr_off"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["hdr_on", "hdr_off"]
output_ns = [0.0, 2.7]

# Scan enable changes only between shift and capture and spans the die:
# it has most of the period.
[[timing.port]]
name = "scan_en"
modes = ["hdr_on", "hdr_off"]
input_ns = [0.0, 1.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pm_hdr_req"]
reason = "power manager request, a level from outside; two-flop synchronizers on pm_clk and pix_clk"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "memory test request, a level from outside; two-flop synchronizer on pix_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_power_ctrl.input_enable*", "u_aon.u_power_ctrl.clock_enable*", "u_aon.u_power_ctrl.reset_release*", "u_aon.u_power_ctrl.output_enable*", "u_aon.u_power_ctrl.domain_on*"]
reason = "power control levels (pm_clk) into pix_clk, each a register held for four pm_clk cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_frame_ctrl.drained*"]
reason = "drain level from pix_clk to the power control, held until the power-down step answers"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "pm_rst_n"]
modes = ["hdr_on", "hdr_off"]
reason = "resets assert at once and release through a two-flop synchronizer in their domain"

[[crossing]]
scheme = "other"
from = ["pm_rst_n"]
modes = ["scan_shift"]
reason = "test mode bypasses the reset synchronizers, and pm_rst_n, on pm_clk, clears the held stop's pix_clk flops with pix_rst_n, so only while every other pix_clk flop is in reset"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole test session and low in function"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout; the RTL has the scan ports, with the chain outputs tied low"

# POWER
# Feed points are the block's TopMetal1 supply pins, four per net, where
# the chip's mesh taps the block.
[power]
sources.VDD_AON = [["TopMetal1", 341.72, 45.36], ["TopMetal1", 991.72, 45.36], ["TopMetal1", 1691.72, 45.36], ["TopMetal1", 2391.72, 45.36]]
sources.VDD_HDR = [["TopMetal1", 691.72, 423.36], ["TopMetal1", 2041.72, 423.36], ["TopMetal1", 691.72, 1270.08], ["TopMetal1", 2041.72, 1270.08]]
sources.VSS = [["TopMetal1", 666.72, 423.36], ["TopMetal1", 2016.72, 423.36], ["TopMetal1", 666.72, 1270.08], ["TopMetal1", 2016.72, 1270.08]]
