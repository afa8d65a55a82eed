# Power of one layout stage as openroad reads it, on the
# workload's activity from that stage's own netlist, over the window of
# the power limits. It runs on a stage that the flow has written and
# never starts the flow itself.

FLOW_POWER_STAGE ?= route
FLOW_POWER_BUILD ?= $(BUILD_DIR)
FLOW_POWER_DIR ?= $(FLOW_POWER_BUILD)/flow_power
FLOW_POWER_THREADS ?= 4
# A SPEF of the stage, read in place of the placement estimates
FLOW_POWER_SPEF ?=
# The timer that reads the power is openroad's. The router's own (laypnr)
# counts a flop's clock pin energy once, where openroad and sign-off also
# add the pin's internal power group without a condition on every clock
# edge: on release 2.1 the router read 191.3 mW and openroad 225.7 mW
# against sign-off's 225.5 mW (run r46). FLOW_POWER_TIMER=laypnr reads it
# the router's way.
FLOW_POWER_TIMER ?= openroad
FLOW_POWER_LABEL ?= $(FLOW_POWER_STAGE)$(if $(FLOW_POWER_SPEF),_spef)$(if $(filter openroad,$(FLOW_POWER_TIMER)),_openroad)
FLOW_POWER_LIMITS ?= signoff/$(CONFIG).limits.toml

# Window, mode, corner and workload come from the power limits, the
# pix_clk period from the design description.
flow_power_limit = $(shell python3 -c "import tomllib; print(tomllib.load(open('$(FLOW_POWER_LIMITS)', 'rb'))['power']['$(1)'])" 2> /dev/null)
FLOW_POWER_FROM_NS := $(call flow_power_limit,from_ns)
FLOW_POWER_TO_NS := $(call flow_power_limit,to_ns)
FLOW_POWER_MODE := $(call flow_power_limit,mode)
FLOW_POWER_CORNER := $(call flow_power_limit,corner)
FLOW_POWER_WORKLOAD := $(call flow_power_limit,workload)
FLOW_POWER_PERIOD_NS := $(shell python3 -c "import json; print([c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'pix_clk'][0])" 2> /dev/null)

FLOW_POWER_WORK := $(FLOW_POWER_DIR)/$(FLOW_POWER_STAGE)
FLOW_POWER_NETLIST := $(FLOW_POWER_WORK)/netlist.v
FLOW_POWER_SAIF := $(FLOW_POWER_WORK)/activity.saif
FLOW_POWER_BENCH := teignmouth_hdr_tb
# Verilator's trace names the model TOP above the bench.
FLOW_POWER_SCOPE := TOP/$(FLOW_POWER_BENCH)/dut
FLOW_POWER_PHYSICAL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8

# The bench, the stage's netlist and the cell models compiled by the
# simulator's Verilator front end with the window harness. The kit's cell
# models work there: the delayed copies of their pins, which only timing
# checks drive, follow the pins. The event simulator runs the whole bench
# in 9 s, but writes activity only as VCD, about 17 GB over the window,
# which the timer reads at 13 MB/s; this build writes the window's SAIF in
# about 11 minutes.
FLOW_POWER_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FLOW_POWER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FLOW_POWER_BUILD_SIM = poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore \
    -j $(FLOW_POWER_THREADS) --build-jobs $(FLOW_POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --top-module $(FLOW_POWER_BENCH) +define+FUNCTIONAL \
    -v $(FLOW_POWER_CELL_MODELS)/sg13g2_udp.v -v $(FLOW_POWER_CELL_MODELS)/sg13g2_stdcell.v \
    $(FLOW_POWER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(FLOW_POWER_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(FLOW_POWER_NETLIST) model/hdr_model_pkg.sv tb/teignmouth_hdr_tb.sv $(CURDIR)/scripts/activity_window.cpp \
    --Mdir $(FLOW_POWER_WORK)/sim -o activity

FLOW_POWER_RUN_SIM = $(FLOW_POWER_WORK)/sim/activity +$(FLOW_POWER_WORKLOAD) +period_ns=$(FLOW_POWER_PERIOD_NS) \
    +activity_from_ns=$(FLOW_POWER_FROM_NS) +activity_to_ns=$(FLOW_POWER_TO_NS) +activity_saif=$(FLOW_POWER_SAIF)

FLOW_POWER_REPORT = FLOW_POWER_STAGE=$(FLOW_POWER_STAGE) FLOW_POWER_DEF=$(FLOW_POWER_BUILD)/$(FLOW_POWER_STAGE).def \
    FLOW_POWER_MODE=$(FLOW_POWER_MODE) FLOW_POWER_CORNER=$(FLOW_POWER_CORNER) FLOW_POWER_SPEF=$(FLOW_POWER_SPEF) \
    FLOW_POWER_SAIF=$(FLOW_POWER_SAIF) FLOW_POWER_SCOPE=$(FLOW_POWER_SCOPE) \
    FLOW_POWER_FROM_NS=$(FLOW_POWER_FROM_NS) FLOW_POWER_TO_NS=$(FLOW_POWER_TO_NS) \
    FLOW_POWER_OUT=$(FLOW_POWER_DIR)/$(FLOW_POWER_LABEL) \
    $(FLOW_POWER_TIMER) -exit -no_init -no_splash -threads $(FLOW_POWER_THREADS) -log $(FLOW_POWER_DIR)/$(FLOW_POWER_LABEL).log \
    scripts/flow_power.tcl > /dev/null

.PHONY: flow-power flow-power-activity flow-power-report

flow-power: flow-power-activity
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-power-report

# ACTIVITY
# The run goes on to the end of the bench after the window, so that a
# netlist whose activity is wrong fails on the bench's own checks.
flow-power-activity:
	@test -n "$(FLOW_POWER_FROM_NS)" -a -n "$(FLOW_POWER_TO_NS)" -a -n "$(FLOW_POWER_MODE)" -a -n "$(FLOW_POWER_CORNER)" \
	    -a -n "$(FLOW_POWER_WORKLOAD)" || { echo "flow-power: FAIL no [power] table in $(FLOW_POWER_LIMITS)"; exit 1; }
	@test -n "$(FLOW_POWER_PERIOD_NS)" || { echo "flow-power: FAIL no pix_clk period in design.json"; exit 1; }
	@test -f $(FLOW_POWER_BUILD)/$(FLOW_POWER_STAGE).def || { echo "flow-power: FAIL no $(FLOW_POWER_BUILD)/$(FLOW_POWER_STAGE).def"; exit 1; }
	rm -rf $(FLOW_POWER_WORK) && mkdir -p $(FLOW_POWER_WORK)
	NETLIST_DEF=$(FLOW_POWER_BUILD)/$(FLOW_POWER_STAGE).def NETLIST_OUT=$(FLOW_POWER_NETLIST) \
	    PHYSICAL_CELLS="$(FLOW_POWER_PHYSICAL_CELLS)" \
	    openroad -exit -no_init -no_splash -threads 2 scripts/write_netlist.tcl > $(FLOW_POWER_WORK)/netlist.log 2>&1
	$(FLOW_POWER_BUILD_SIM) > $(FLOW_POWER_WORK)/build.log 2>&1
	$(FLOW_POWER_RUN_SIM) > $(FLOW_POWER_WORK)/run.log 2>&1
	@grep -h '^activity:' $(FLOW_POWER_WORK)/run.log
	@grep -q '^BENCH PASS' $(FLOW_POWER_WORK)/run.log || \
	    { grep -h '^BENCH\|^FAIL' $(FLOW_POWER_WORK)/run.log | head -5; echo "flow-power: FAIL the bench did not pass"; exit 1; }

# POWER
flow-power-report:
	@test -s $(FLOW_POWER_SAIF) || { echo "flow-power: FAIL no activity $(FLOW_POWER_SAIF)"; exit 1; }
	$(FLOW_POWER_REPORT); status=$$?; grep -h '^flow_power:' $(FLOW_POWER_DIR)/$(FLOW_POWER_LABEL).log; \
	    test $$status -eq 0 -a -s $(FLOW_POWER_DIR)/$(FLOW_POWER_LABEL).instances.tsv || exit 1
	cat $(FLOW_POWER_DIR)/$(FLOW_POWER_LABEL).groups.tsv
	python3 scripts/power_breakdown.py $(FLOW_POWER_DIR)/$(FLOW_POWER_LABEL).instances.tsv \
	    --clock-mhz $$(python3 -c "print(1000.0 / $(FLOW_POWER_PERIOD_NS))") > $(FLOW_POWER_DIR)/$(FLOW_POWER_LABEL).breakdown.rpt
	head -12 $(FLOW_POWER_DIR)/$(FLOW_POWER_LABEL).breakdown.rpt
