DESIGN := teignmouth_hdr
# The 165 MHz grade of the block, which the sign-off configuration and
# the build folder are named after; the top module keeps its name.
CONFIG := teignmouth_hdr_165
BUILD_DIR := build/$(CONFIG)
SIGNOFF := signoff/$(CONFIG).toml
FLOW := flow/$(DESIGN)

include tools/tools.mk
include tools/netlist_sims.mk
include tools/lane_study.mk
include scripts/netlist_sims.mk
include tools/flow_power.mk

PYTHON_EXE ?= python3

DESIGN_TOP := $(DESIGN)
MACRO_NAME := RM_IHPSG13_1P_256x48_c2_bm_bist
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILE := constraints/flow.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc) design.json
FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef

export BUILD_DIR DESIGN_TOP MACRO_NAME RTL_FILES SDC_FILE
export NETLIST := $(BUILD_DIR)/synth.v
export REPORTS_DIR := $(BUILD_DIR)/reports
LOGS := $(BUILD_DIR)/logs

.PHONY: bench-src check-reset-order test-reset-order reset-order-fault-runs correlation test-route-check all synth floorplan spares place early-logic test-spare-check clock groute route eco final layout-image equiv early check-floorplan check-grid test-grid-check check-route test-floorplan-check check-floorplan-final check-boundary check-boundary-final test-boundary-check check-supply worst-paths sram-read ir-maps test-ir-maps ci signoff handoff handoff-views test-views-check check-domain-netlist check-upf test-upf-check read-views test-read-views fill-bound clean FORCE
all: final

# Each stage's inputs are hashed into a stamp, which changes only when
# their content does, so a stage reruns from the first one that changed.
define stamp
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# TESTBENCH AND MODEL
# The testbench and the reference model are frozen at release 2.3. Later
# releases change them by the patches in patches/, which make applies in
# order to a copy that the design description names.
BENCH_SRC := build/$(CONFIG)/src
BENCH_FROZEN_FILES := model/hdr_model_pkg.sv tb/teignmouth_hdr_tb.sv
BENCH_PATCHES := $(sort $(wildcard patches/*.patch))

build/$(CONFIG)/src.inputs: $(BENCH_FROZEN_FILES) $(BENCH_PATCHES) FORCE
	$(stamp)

$(BENCH_SRC)/applied: build/$(CONFIG)/src.inputs
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp --parents $(BENCH_FROZEN_FILES) $(BENCH_SRC)/
	for patch in $(BENCH_PATCHES); do \
	    echo "applying $$patch"; patch -p1 --forward --batch --no-backup-if-mismatch -d $(BENCH_SRC) < $$patch || exit 1; \
	done
	cp build/$(CONFIG)/src.inputs $@

bench-src: $(BENCH_SRC)/applied

# SYNTHESIS
$(BUILD_DIR)/synth.inputs: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(SYNTH_SCRIPT) $(SYNTH_LIKE) tools/tools.mk design.json FORCE
	$(stamp)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(call synthesize,$(LOGS)/synth.run.json,$(LOGS)/synth.log)
	python3 scripts/cell_counts.py $@ $(LEF_FILES) > $(REPORTS_DIR)/synth_units.rpt
	cat $(REPORTS_DIR)/synth_units.rpt

synth: $(BUILD_DIR)/synth.v

COMMIT = $(shell git rev-parse --short HEAD)

# FLOORPLAN, SCAN FLOPS AND GRID
$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v $(FLOW)/setup.tcl $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(FLOW_LIBRARY) $(CONSTRAINTS) FORCE
	$(stamp)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(call pnr,$(FLOW)/floorplan.tcl,$(LOGS)/floorplan.log)

floorplan: $(BUILD_DIR)/floorplan.odb

# SPARE CELLS, fixed in free rows before placement, with their record
$(BUILD_DIR)/spares.inputs: $(BUILD_DIR)/floorplan.odb $(FLOW)/spares.tcl $(FLOW)/setup.tcl $(FLOW_LIBRARY) FORCE
	$(stamp)

$(BUILD_DIR)/spares.odb: $(BUILD_DIR)/spares.inputs
	$(call pnr,$(FLOW)/spares.tcl,$(LOGS)/spares.log)
	cat $(REPORTS_DIR)/spares_spares.rpt

$(BUILD_DIR)/spares.tsv: $(BUILD_DIR)/spares.odb

spares: $(BUILD_DIR)/spares.odb

# Every layout stage also reads the setup, the flow library and the
# constraints.
STAGE_INPUTS := $(FLOW)/setup.tcl $(FLOW_LIBRARY) $(CONSTRAINTS) $(PNR_SETTINGS)

# PLACEMENT
$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/spares.odb $(BUILD_DIR)/spares.tsv $(FLOW)/place.tcl $(STAGE_INPUTS) FORCE
	$(stamp)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.inputs
	$(call pnr,$(FLOW)/place.tcl,$(LOGS)/place.log)
	python3 scripts/density_map.py $(BUILD_DIR)/place.def $(REPORTS_DIR)/place_density.png $(LEF_FILES) --boundary 83.16
	cat $(REPORTS_DIR)/place_summary.rpt $(REPORTS_DIR)/place_paths_by_unit.rpt

place: $(BUILD_DIR)/place.odb

# CLOCK TREE
$(BUILD_DIR)/clock.inputs: $(BUILD_DIR)/place.odb $(FLOW)/clock.tcl $(STAGE_INPUTS) FORCE
	$(stamp)

$(BUILD_DIR)/clock.odb: $(BUILD_DIR)/clock.inputs
	$(call pnr,$(FLOW)/clock.tcl,$(LOGS)/clock.log)
	cat $(REPORTS_DIR)/clock_summary.rpt $(REPORTS_DIR)/clock_arrivals.rpt $(REPORTS_DIR)/clock_paths_by_unit.rpt

clock: $(BUILD_DIR)/clock.odb

# GLOBAL ROUTE
$(BUILD_DIR)/groute.inputs: $(BUILD_DIR)/clock.odb $(FLOW)/groute.tcl $(STAGE_INPUTS) FORCE
	$(stamp)

$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/groute.inputs
	$(call pnr,$(FLOW)/groute.tcl,$(LOGS)/groute.log)
	python3 scripts/congestion.py $(LOGS)/groute.log $(REPORTS_DIR)/groute_congestion.rpt $(BUILD_DIR)/groute.def \
	    > $(REPORTS_DIR)/groute_overflow.rpt
	cat $(REPORTS_DIR)/groute_summary.rpt $(REPORTS_DIR)/groute_overflow.rpt

groute: $(BUILD_DIR)/groute.odb

# DETAILED ROUTE
$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/groute.odb $(FLOW)/route.tcl $(STAGE_INPUTS) FORCE
	$(stamp)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.inputs
	$(call pnr,$(FLOW)/route.tcl,$(LOGS)/route.log)
	cat $(REPORTS_DIR)/route_summary.rpt
	grep -h "violations" $(LOGS)/route.log | tail -1

route: $(BUILD_DIR)/route.odb

# EXTRACTION of the routed layout as sign-off makes it, by the open
# extractor, for the ECO's repairs
$(BUILD_DIR)/route_parasitics/slow_1p08V_125C.spef: $(BUILD_DIR)/route.odb $(FLOW)/extract.tcl
	openroad -exit -no_init -no_splash -threads $(PNR_THREADS) $(FLOW)/extract.tcl > $(LOGS)/extract.log 2>&1

# ECO
$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route_parasitics/slow_1p08V_125C.spef $(FLOW)/eco.tcl $(STAGE_INPUTS) FORCE
	$(stamp)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.inputs
	ECO_INPUT=route ECO_STAGE=eco ECO_SPEF_DIR=$(BUILD_DIR)/route_parasitics $(call pnr,$(FLOW)/eco.tcl,$(LOGS)/eco.log)
	cat $(REPORTS_DIR)/eco_summary.rpt

# SECOND ECO ROUND on the first round's routed result, extracted again:
# the first round's own buffers and rerouted nets cost up to 0.26 ns on
# paths that it had not touched (run r33)
$(BUILD_DIR)/eco_parasitics/slow_1p08V_125C.spef: $(BUILD_DIR)/eco.odb $(FLOW)/extract.tcl
	EXTRACT_DEF=$(BUILD_DIR)/eco.def EXTRACT_OUT=$(BUILD_DIR)/eco_parasitics \
	    openroad -exit -no_init -no_splash -threads $(PNR_THREADS) $(FLOW)/extract.tcl > $(LOGS)/extract_eco.log 2>&1

$(BUILD_DIR)/eco2.inputs: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco_parasitics/slow_1p08V_125C.spef $(FLOW)/eco.tcl $(STAGE_INPUTS) FORCE
	$(stamp)

$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco2.inputs
	ECO_INPUT=eco ECO_STAGE=eco2 ECO_SPEF_DIR=$(BUILD_DIR)/eco_parasitics $(call pnr,$(FLOW)/eco.tcl,$(LOGS)/eco2.log)
	cat $(REPORTS_DIR)/eco2_summary.rpt

# THIRD ECO ROUND, sizing alone, on the second round's routed result
# extracted again
$(BUILD_DIR)/eco2_parasitics/slow_1p08V_125C.spef: $(BUILD_DIR)/eco2.odb $(FLOW)/extract.tcl
	EXTRACT_DEF=$(BUILD_DIR)/eco2.def EXTRACT_OUT=$(BUILD_DIR)/eco2_parasitics \
	    openroad -exit -no_init -no_splash -threads $(PNR_THREADS) $(FLOW)/extract.tcl > $(LOGS)/extract_eco2.log 2>&1

$(BUILD_DIR)/eco3.inputs: $(BUILD_DIR)/eco2.odb $(BUILD_DIR)/eco2_parasitics/slow_1p08V_125C.spef $(FLOW)/eco.tcl $(STAGE_INPUTS) FORCE
	$(stamp)

$(BUILD_DIR)/eco3.odb: $(BUILD_DIR)/eco3.inputs
	ECO_INPUT=eco2 ECO_STAGE=eco3 ECO_SPEF_DIR=$(BUILD_DIR)/eco2_parasitics ECO_SIZE_ONLY=1 \
	    $(call pnr,$(FLOW)/eco.tcl,$(LOGS)/eco3.log)
	cat $(REPORTS_DIR)/eco3_summary.rpt

eco: $(BUILD_DIR)/eco3.odb

# FINAL LAYOUT: database, DEF, netlist, GDS with the SRAMs, picture
PICTURE_SCRIPTS := scripts/layout_image.py scripts/def_floorplan.py scripts/picture.py

$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/eco3.odb $(FLOW)/final.tcl scripts/merge_gds.py $(PICTURE_SCRIPTS) FORCE
	$(stamp)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.inputs
	$(call pnr,$(FLOW)/final.tcl,$(LOGS)/final.log)
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_DIR)/final.def $@ $(PLATFORM_DIR) $(MACRO_NAME) > $(LOGS)/merge_gds.log 2>&1
	$(MAKE) --no-print-directory layout-image LAYOUT_DEF=$(BUILD_DIR)/final.def LAYOUT_IMAGE=$(REPORTS_DIR)/layout.png

# The final stage writes the DEF and netlist beside the GDS.
$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.gds

final: $(BUILD_DIR)/final.gds

# The README's picture: placed cells by unit, SRAMs, regions and pins,
# without wires. LAYOUT_RUN names the run in the picture's text.
LAYOUT_DEF ?= $(BUILD_DIR)/final.def
LAYOUT_IMAGE ?= doc/layout.png
LAYOUT_RUN ?= layout at commit $(COMMIT)

layout-image:
	python3 scripts/layout_image.py $(LAYOUT_DEF) $(LAYOUT_IMAGE) $(LEF_FILES) --run "$(LAYOUT_RUN)"

# EQUIVALENCE of the routed netlist against the RTL, in one step on one
# thread (tools/README.rst gives why)
EQUIV_DIR = $(shell readlink -f $(BUILD_DIR))/equivalence

equiv: $(BUILD_DIR)/final.gds
	$(call equivalence_direct,$(BUILD_DIR)/final.v,$(EQUIV_DIR))

# CHECKS
early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF) --early $(BUILD_DIR)/place.def

# Sign-off's logic and gate-level checks on the placed layout, which
# holds the spare cells from placement on, before any closure work
EARLY_LOGIC := $(BUILD_DIR)/early_logic

early-logic: $(BUILD_DIR)/place.odb $(BENCH_SRC)/applied
	@rm -rf $(EARLY_LOGIC) && mkdir -p $(EARLY_LOGIC)
	cp $(BUILD_DIR)/synth.v $(BUILD_DIR)/place.def $(EARLY_LOGIC)/
	mv $(EARLY_LOGIC)/place.def $(EARLY_LOGIC)/final.def
	signoff run $(SIGNOFF) --only equiv,rtl,gatesim,structure -D build=$(EARLY_LOGIC) --out $(EARLY_LOGIC)/signoff

# The flow's per-stage spare check must stop on a placed layout with
# faulty spares and name each fault.
SPARE_STAGE_FAULT_DIR := $(BUILD_DIR)/spare_stage_fault

test-spare-check: $(BUILD_DIR)/place.odb
	@mkdir -p $(SPARE_STAGE_FAULT_DIR)/reports
	SPARE_FAULT_SOURCE=$(BUILD_DIR)/place.odb SPARE_FAULT_RECORD=$(BUILD_DIR)/spares.tsv BUILD_DIR=$(SPARE_STAGE_FAULT_DIR) \
	    $(call pnr,tests/cases/spare_stage_faults.tcl,$(LOGS)/spare_stage_faults.log)
	@grep -E '^spare (fault|check):' $(LOGS)/spare_stage_faults.log

check-grid: $(BUILD_DIR)/place.odb
	$(call pnr,flow/lib/check_grid.tcl,$(LOGS)/check_grid.log)

# The grid check must also fail on the placed layout with one followpin
# cut off from the grid.
GRID_FAULT_DIR := $(BUILD_DIR)/grid_fault

test-grid-check: check-grid
	@mkdir -p $(GRID_FAULT_DIR)/reports
	GRID_FAULT_SOURCE=$(BUILD_DIR)/place.odb BUILD_DIR=$(GRID_FAULT_DIR) \
	    $(call pnr,tests/cases/grid_lost_vias.tcl,$(LOGS)/grid_fault.log)
	@grep '^grid fault:' $(LOGS)/grid_fault.log
	@if BUILD_DIR=$(GRID_FAULT_DIR) $(call pnr,flow/lib/check_grid.tcl,$(LOGS)/check_grid_fault.log); then \
	    echo "check_grid passed a grid with a followpin cut off"; exit 1; \
	elif ! grep -q '^check_grid: VDD_HDR FAILED' $(LOGS)/check_grid_fault.log; then \
	    echo "check_grid failed without naming VDD_HDR"; exit 1; \
	else \
	    grep '^check_grid:' $(LOGS)/check_grid_fault.log; echo "check_grid: cut followpin found as expected"; \
	fi

check-floorplan: $(BUILD_DIR)/place.odb
	CHECK_DEF=$(BUILD_DIR)/place.def CHECK_SETUP=$(FLOW)/setup.tcl CHECK_SIGNOFF=$(SIGNOFF) \
	    openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|note|check_floorplan):' $(LOGS)/check_floorplan.log | tee $(REPORTS_DIR)/check_floorplan.rpt; exit $$status

# The same check on the final layout, whose spares and distances must
# hold as at placement
check-floorplan-final: $(BUILD_DIR)/final.gds
	CHECK_DEF=$(BUILD_DIR)/final.def CHECK_SETUP=$(FLOW)/setup.tcl CHECK_SIGNOFF=$(SIGNOFF) \
	    openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_final.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|note|check_floorplan):' $(LOGS)/check_floorplan_final.log | tee $(REPORTS_DIR)/check_floorplan_final.rpt; exit $$status

# The check must also be seen to fail on a floorplan with known faults,
# and on the placed layout with faulty spares, each fault by name.
SPARE_FAULT_DIR := $(BUILD_DIR)/spare_fault
SPARE_FAULTS := 'chan: [0-9]+ modules' 'chan cells by type' '[0-9]+ spare cells \(' \
    "every spare has its role's master" 'every input of the spare logic' 'every spare output except' \
    'no spare flop on a scan chain or clock net' "every spare in its domain's group" \
    'every spare supply pin on its rail' 'every spare FIXED inside' 'strip modules in the always-on strip'

test-floorplan-check: check-floorplan
	@if CHECK_DEF=tests/cases/floorplan_faults.def CHECK_SETUP=$(FLOW)/setup.tcl CHECK_SIGNOFF=$(SIGNOFF) \
	    openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_faults.log 2>&1; then \
	    echo "check_floorplan passed a floorplan with known faults"; exit 1; \
	else \
	    grep FAIL $(LOGS)/check_floorplan_faults.log; echo "check_floorplan: faults found as expected"; \
	fi
	@mkdir -p $(SPARE_FAULT_DIR)
	SPARE_FAULT_SOURCE=$(BUILD_DIR)/place.def SPARE_FAULT_DEF=$(SPARE_FAULT_DIR)/place.def \
	    openroad -exit -no_init -no_splash -threads 2 tests/cases/spare_faults.tcl > $(LOGS)/spare_faults.log 2>&1
	@grep '^spare fault:' $(LOGS)/spare_faults.log
	@if CHECK_DEF=$(SPARE_FAULT_DIR)/place.def CHECK_SETUP=$(FLOW)/setup.tcl CHECK_SIGNOFF=$(SIGNOFF) \
	    openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_spare_faults.log 2>&1; then \
	    echo "check_floorplan passed spares with known faults"; exit 1; \
	fi
	@for fault in $(SPARE_FAULTS); do \
	    grep '^FAIL:' $(LOGS)/check_floorplan_spare_faults.log | grep -qE "$$fault" || { echo "check_floorplan did not fail on: $$fault"; exit 1; }; \
	done
	@grep FAIL $(LOGS)/check_floorplan_spare_faults.log; echo "check_floorplan: spare faults found as expected"

# The routed layout must hold no router violation and no negative slack
# that signoff/pending does not list.
check-route: $(BUILD_DIR)/eco3.odb
	python3 scripts/check_route.py $(REPORTS_DIR) signoff/pending $(CONFIG) eco3

# The check must also fail on a stage with router violations and
# negative slack.
test-route-check: check-route
	@if python3 scripts/check_route.py tests/cases/route_check_faults signoff/pending $(CONFIG) eco; then \
	    echo "check_route passed a stage with known faults"; exit 1; \
	else \
	    echo "check_route: faults found as expected"; \
	fi

# Every net into the switched domain passes an input gate or the domain
# clock gate, and every net out of it loads only output clamps. The final
# netlist also holds the buffers that the layout added and the spare
# cells, so there each cell's domain comes from the layout's groups.
BOUNDARY_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(MACRO_NAME)_slow_1p08V_125C.lib

check-boundary: $(BUILD_DIR)/synth.v
	python3 scripts/check_domain_boundary.py $(NETLIST) $(BOUNDARY_LIBS) > $(REPORTS_DIR)/check_boundary.rpt; \
	    status=$$?; cat $(REPORTS_DIR)/check_boundary.rpt; exit $$status

check-boundary-final: $(BUILD_DIR)/final.v
	python3 scripts/check_domain_boundary.py $(BUILD_DIR)/final.v $(BOUNDARY_LIBS) --def $(BUILD_DIR)/final.def \
	    > $(REPORTS_DIR)/check_boundary_final.rpt; status=$$?; cat $(REPORTS_DIR)/check_boundary_final.rpt; exit $$status

# The check must also fail on known faults and on gates built wrongly
# from spare cells, and pass a crossing built rightly from them.
test-boundary-check: check-boundary check-boundary-final
	@if python3 scripts/check_domain_boundary.py tests/cases/domain_boundary_faults.v $(BOUNDARY_LIBS); then \
	    echo "check_domain_boundary passed a netlist with known faults"; exit 1; \
	else \
	    echo "check_domain_boundary: faults found as expected"; \
	fi
	@mkdir -p $(LOGS)
	@if python3 scripts/check_domain_boundary.py tests/cases/domain_boundary_spare_faults.v $(BOUNDARY_LIBS) \
	        > $(LOGS)/check_boundary_spare_faults.log; then \
	    cat $(LOGS)/check_boundary_spare_faults.log; echo "check_domain_boundary passed gates built wrongly from spares"; exit 1; \
	elif [ $$(grep -cE '^FAIL .*spare_strip_s0(1_inv0|2_and0|2_and1)' $(LOGS)/check_boundary_spare_faults.log) -ne 3 ]; then \
	    cat $(LOGS)/check_boundary_spare_faults.log; echo "check_domain_boundary failed without naming the three wrong gates"; exit 1; \
	else \
	    cat $(LOGS)/check_boundary_spare_faults.log; echo "check_domain_boundary: wrong spare gates found as expected"; \
	fi
	@if ! python3 scripts/check_domain_boundary.py tests/cases/domain_boundary_spare_crossing.v $(BOUNDARY_LIBS); then \
	    echo "check_domain_boundary failed a crossing built from spare cells"; exit 1; \
	fi

# Static drop and current density of the grid, from the sign-off run's
# supply files.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff

check-supply:
	python3 scripts/check_supply.py --self-test
	python3 scripts/check_supply.py $(SIGNOFF_OUT) $(BUILD_DIR)/final.def

# Drop maps of each rail and the IR summary, from the same files. The
# defaults rewrite the committed summary in doc/; IR_RUN names the run.
IR_DEF ?= $(BUILD_DIR)/final.def
IR_MAPS_OUT ?= doc
IR_RUN ?= at commit $(COMMIT)

# The summary also holds VSS and VDD_HDR to the block's shares of the
# drop, and fails beyond them; the self-test shows it failing on the
# committed bad case first.
ir-maps: test-ir-maps
	python3 scripts/ir_maps.py $(SIGNOFF_OUT) $(IR_DEF) $(IR_MAPS_OUT) $(LEF_FILES) --run "$(IR_RUN)" --config $(SIGNOFF) \
	    --design $(or $(DESIGN_JSON),design.json)

test-ir-maps:
	python3 scripts/ir_maps.py --self-test

# Correlation of the flow's setup slack with sign-off's on sign-off's
# worst endpoints of the final layout, outside CI
CORRELATION := $(BUILD_DIR)/correlation

correlation: $(BUILD_DIR)/final.gds
	@mkdir -p $(CORRELATION)
	python3 scripts/correlation.py ends $(SIGNOFF_OUT) > $(CORRELATION)/ends.txt
	EXTRACT_DEF=$(BUILD_DIR)/final.def EXTRACT_OUT=$(CORRELATION)/open \
	    openroad -exit -no_init -no_splash -threads $(PNR_THREADS) $(FLOW)/extract.tcl > $(LOGS)/correlation_extract.log 2>&1
	CORRELATION_ENDS=$(CORRELATION)/ends.txt CORRELATION_OUT=$(CORRELATION)/slack \
	    CORRELATION_SPEFS="open=$(CORRELATION)/open/slow_1p08V_125C.spef signoff=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef" \
	    $(call pnr,scripts/correlation.tcl,$(LOGS)/correlation.log)
	python3 scripts/correlation.py compare $(SIGNOFF_OUT) --flow router=$(CORRELATION)/slack.flow \
	    router_vias=$(CORRELATION)/slack.vias open=$(CORRELATION)/slack.open signoff=$(CORRELATION)/slack.signoff \
	    | tee $(REPORTS_DIR)/correlation.rpt

# Worst slack of each SRAM tier's read paths, timed with the sign-off
# run's slow-corner parasitics
sram-read: $(BUILD_DIR)/final.gds
	SRAM_READ_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(call pnr,scripts/sram_read_slack.tcl,$(LOGS)/sram_read.log)
	grep '^sram read' $(LOGS)/sram_read.log | tee $(REPORTS_DIR)/sram_read.rpt

# Worst endpoints of each mode and corner, and the worst slack on the
# pixel ports, from the same run's endpoint tables.
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT) > $(REPORTS_DIR)/worst_paths.rpt; \
	    status=$$?; cat $(REPORTS_DIR)/worst_paths.rpt; exit $$status

ci: $(BENCH_SRC)/applied
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_function
	$(MAKE) test-reset-order
	$(MAKE) test-boundary-check
	$(MAKE) test-views-check
	$(MAKE) final
	$(MAKE) early
	$(MAKE) test-grid-check
	$(MAKE) test-spare-check
	$(MAKE) test-floorplan-check
	$(MAKE) check-floorplan-final
	$(MAKE) test-route-check
	$(MAKE) test-netlist-checks
	$(MAKE) equiv

# SWITCHED RESET ORDER
# Sign-off's bench may not look inside the design, so a monitor bound into
# hdr_aon holds the switched reset to pix_clk, the output clamps and its
# synchronizer, under the bench's runs that reset the block, power it down
# and test its memories. Any message of the monitor fails the check.
RESET_ORDER_DIR := $(BUILD_DIR)/reset_order
RESET_ORDER_RUNS := resets,then=pm_reset_sof power,then=request_return bist,then=refused_bist \
    test_mode random,seed=1 random,seed=2
# $(1): RTL files, $(2): run folder
define reset_order_runs
	rm -rf $(2) && mkdir -p $(2)
	printf '%s\n' $(1) $(BENCH_SRC)/model/hdr_model_pkg.sv $(BENCH_SRC)/tb/teignmouth_hdr_tb.sv \
	    tests/rtl/reset_order_check.sv tests/rtl/reset_order_bind.sv > $(2)/files.f
	@status=0; for run in $(RESET_ORDER_RUNS); do \
	    plusargs=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
	    $(call rtl_check_sim,$(2)/files.f,teignmouth_hdr_tb,$$plusargs) > $(2)/$$run.log 2>&1; \
	    errors=$$(grep -c 'reset_order_check' $(2)/$$run.log); \
	    verdict=$$(grep -h '^BENCH' $(2)/$$run.log | tail -1); \
	    echo "reset order: $$run, $$errors messages of the monitor, $${verdict:-no verdict}"; \
	    if [ $$errors -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then status=1; fi; \
	done; exit $$status
endef

check-reset-order: $(BENCH_SRC)/applied
	$(call reset_order_runs,$(RTL_FILES),$(RESET_ORDER_DIR))

# The monitor must also fail on the RTL with the switched reset requested
# straight from the power control, as before release 2.5.
RESET_ORDER_FAULT_DIR := $(BUILD_DIR)/reset_order_fault

test-reset-order: check-reset-order
	rm -rf $(RESET_ORDER_FAULT_DIR) && mkdir -p $(RESET_ORDER_FAULT_DIR)
	cp --parents $(RTL_FILES) $(RESET_ORDER_FAULT_DIR)/
	sed -i -f tests/cases/reset_order_request_direct.sed $(RESET_ORDER_FAULT_DIR)/rtl/hdr_aon.sv
	@if cmp -s rtl/hdr_aon.sv $(RESET_ORDER_FAULT_DIR)/rtl/hdr_aon.sv; then echo "test-reset-order: the fault did not apply"; exit 1; fi
	@if $(MAKE) --no-print-directory reset-order-fault-runs; then \
	    echo "the reset order monitor passed the RTL with the direct request"; exit 1; \
	else \
	    echo "reset order: direct request found as expected"; \
	fi

reset-order-fault-runs:
	$(call reset_order_runs,$(addprefix $(RESET_ORDER_FAULT_DIR)/,$(RTL_FILES)),$(RESET_ORDER_FAULT_DIR)/runs)

# SIGN-OFF of the final layout, outside CI
# Every step runs even after one has failed, and a failure leaves a mark
# that fails the target at the end. The sign-off run has a line of its
# own, so that make -n prints it and does not start it.
SIGNOFF_FAILED := $(BUILD_DIR)/signoff.failed

signoff: $(BUILD_DIR)/final.gds $(BENCH_SRC)/applied
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF) --out $(BUILD_DIR)/signoff || echo "sign-off run" >> $(SIGNOFF_FAILED)
	$(MAKE) test-reset-order || echo test-reset-order >> $(SIGNOFF_FAILED)
	$(MAKE) test-boundary-check || echo test-boundary-check >> $(SIGNOFF_FAILED)
	$(MAKE) check-floorplan-final || echo check-floorplan-final >> $(SIGNOFF_FAILED)
	$(MAKE) check-supply SIGNOFF_OUT=$(BUILD_DIR)/signoff || echo check-supply >> $(SIGNOFF_FAILED)
	$(MAKE) worst-paths SIGNOFF_OUT=$(BUILD_DIR)/signoff || echo worst-paths >> $(SIGNOFF_FAILED)
	$(MAKE) test-netlist-checks || echo test-netlist-checks >> $(SIGNOFF_FAILED)
	$(MAKE) equiv || echo equiv >> $(SIGNOFF_FAILED)
	$(MAKE) handoff SIGNOFF_OUT=$(BUILD_DIR)/signoff || echo handoff >> $(SIGNOFF_FAILED)
	grep -q '^ir_maps: FAIL' $(HANDOFF)/ir/ir_maps.rpt && echo "ir-maps (shares of the drop)" >> $(SIGNOFF_FAILED) || true
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed in" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

# HAND-OFF VIEWS of the final layout, timed on the sign-off run's
# parasitics, so that make signoff writes them after its run. Each timing
# view has a session of its own, with one corner loaded.
HANDOFF := $(BUILD_DIR)/handoff
VIEW_MODES := hdr_on hdr_off scan_shift
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_INPUTS := $(BUILD_DIR)/final.gds $(FLOW)/views.tcl $(CONSTRAINTS)

$(HANDOFF)/$(DESIGN).lef: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW=abstract VIEW_OUT=$(HANDOFF)/$(DESIGN) $(call pnr,$(FLOW)/views.tcl,$(LOGS)/view_abstract.log)

define timing_views
$(HANDOFF)/$(DESIGN)_$(1)_$(2).lib: $(VIEW_INPUTS) $(SIGNOFF_OUT)/parasitics/$(2).spef
	@mkdir -p $$(@D)
	VIEW=liberty VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef VIEW_OUT=$$@ \
	    $$(call pnr,$(FLOW)/views.tcl,$(LOGS)/view_$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_views,$(mode),$(corner)))))

$(HANDOFF)/$(DESIGN)_%.sdc: $(VIEW_INPUTS) $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
	@mkdir -p $(@D)
	VIEW=constraints VIEW_MODE=$* VIEW_CORNER=slow_1p08V_125C VIEW_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    VIEW_OUT=$@ $(call pnr,$(FLOW)/views.tcl,$(LOGS)/view_$*_sdc.log)

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).lef \
    $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib))

handoff-views: $(HANDOFF_VIEWS)

# The views check must also be seen to fail on views with known faults.
test-views-check:
	python3 scripts/check_views.py --self-test

# POWER INTENT
# The UPF names u_aon and u_core, so it is handed off with a netlist in
# which they are modules holding the cells of each supply, regrouped from
# the flat netlist by the supply pins of the layout. Both netlists must
# connect every pin alike.
UPF_NETLIST := $(HANDOFF)/$(DESIGN).v

# The abstract's session writes the netlist with supplies beside it.
$(HANDOFF)/$(DESIGN).pg.v: $(HANDOFF)/$(DESIGN).lef

$(UPF_NETLIST): $(BUILD_DIR)/final.v $(HANDOFF)/$(DESIGN).pg.v scripts/write_domain_netlist.py
	python3 scripts/write_domain_netlist.py $(BUILD_DIR)/final.v $(HANDOFF)/$(DESIGN).pg.v $@ $(LEF_FILES)

check-domain-netlist: $(UPF_NETLIST)
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	for netlist in flat:$(BUILD_DIR)/final.v domains:$(UPF_NETLIST); do \
	    CONNECTIONS_NETLIST=$${netlist#*:} CONNECTIONS_OUT=$(BUILD_DIR)/connections_$${netlist%%:*}.tsv \
	        openroad -exit -no_init -no_splash -threads 2 scripts/write_connections.tcl > $(LOGS)/connections_$${netlist%%:*}.log 2>&1 || exit 1; \
	done
	python3 scripts/compare_connections.py $(BUILD_DIR)/connections_flat.tsv $(BUILD_DIR)/connections_domains.tsv \
	    > $(REPORTS_DIR)/check_domain_netlist.rpt; status=$$?; cat $(REPORTS_DIR)/check_domain_netlist.rpt; exit $$status
	@if python3 scripts/compare_connections.py --inject-fault $(BUILD_DIR)/connections_flat.tsv $(BUILD_DIR)/connections_domains.tsv; then \
	    echo "compare_connections passed a netlist with a moved pin"; exit 1; \
	else \
	    echo "compare_connections: moved pin found as expected"; \
	fi

# The UPF is read with the domain netlist by the router's UPF reader,
# which resolves names only when it makes a floorplan. Any name that
# does not resolve fails, and so does any error or UPF warning of the
# reader. $(1): UPF file, $(2): log, $(3): netlist if not the domain netlist
check_upf = UPF_FILE=$(1) UPF_NETLIST=$(or $(3),$(UPF_NETLIST)) UPF_ABSTRACT=$(HANDOFF)/$(DESIGN).lef UPF_PENDING=signoff/pending \
    $(call pnr,scripts/check_upf.tcl,$(2)); status=$$?; \
    grep -hE '^check_upf:|^\[(ERROR|WARNING UPF)' $(2); \
    if grep -qE '^\[(ERROR|WARNING UPF)' $(2); then echo "check_upf: FAIL the reader reported the lines above"; status=1; fi; \
    grep -q '^check_upf: PASS' $(2) || status=1; exit $$status

check-upf: $(UPF_NETLIST)
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@($(call check_upf,upf/$(DESIGN).upf,$(LOGS)/check_upf.log)) > $(REPORTS_DIR)/check_upf.rpt; \
	    status=$$?; cat $(REPORTS_DIR)/check_upf.rpt; exit $$status

# The check must also be seen to fail on a UPF with a wrong element and
# on gates built wrongly from spare cells, and pass a crossing built
# rightly from them.
test-upf-check: check-upf
	@if ($(call check_upf,tests/cases/upf_wrong_element.upf,$(LOGS)/check_upf_wrong_element.log)); then \
	    echo "check_upf passed a UPF with a wrong element"; exit 1; \
	elif ! grep -q 'element u_core/u_line_buffer ' $(LOGS)/check_upf_wrong_element.log; then \
	    echo "check_upf failed without naming the wrong element"; exit 1; \
	else \
	    echo "check_upf: wrong element found as expected"; \
	fi
	@if ($(call check_upf,upf/$(DESIGN).upf,$(LOGS)/check_upf_spare_faults.log,tests/cases/upf_spare_faults.v)); then \
	    echo "check_upf passed gates built wrongly from spares"; exit 1; \
	elif [ $$(grep -cE '^check_upf: FAIL .*u_aon/spare_strip_s0(1_nand0|2_and0|2_and1)' $(LOGS)/check_upf_spare_faults.log) -ne 3 ]; then \
	    echo "check_upf failed without naming the three wrong gates"; exit 1; \
	else \
	    echo "check_upf: wrong spare gates found as expected"; \
	fi
	@if ! ($(call check_upf,upf/$(DESIGN).upf,$(LOGS)/check_upf_spare_crossing.log,tests/cases/upf_spare_crossing.v)); then \
	    echo "check_upf failed a crossing built from spare cells"; exit 1; \
	fi

# READING THE VIEWS
# Each hand-off view is read by the kind of tool that takes it at the
# chip: the GDS by KLayout, the LEF by OpenROAD, each timing model under a
# one-instance top, and each mode's SDC with the flat netlist and each
# corner's SPEF, in OpenSTA. A warning or error of any reader fails.
READ_VIEWS_WORK := $(BUILD_DIR)/read_views
read_views_env = VIEWS_DIR=$(HANDOFF) VIEWS_WORK=$(READ_VIEWS_WORK) DESIGN_TOP=$(DESIGN_TOP) MACRO_NAME=$(MACRO_NAME) \
    VIEWS_DIE_WIDTH=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(BUILD_DIR)/final.def) \
    VIEWS_DIE_HEIGHT=$$(awk '/^DIEAREA/ {print ($$8 - $$4) / 1000; exit}' $(BUILD_DIR)/final.def) \
    VIEWS_SIGNAL_PINS=$$(sed -n '/^PINS/,/^END PINS/p' $(BUILD_DIR)/final.def | grep -c 'USE SIGNAL')
# $(1): reader, $(2): log, then the session's own variables
read_view = $(read_views_env) $(3) $(1) -no_init -exit scripts/read_views.tcl > $(2) 2>&1; status=$$?; \
    grep -hE '^read_views:|^(Warning|Error)|^\[(WARNING|ERROR)' $(2); \
    if grep -qE '^(Warning|Error)|^\[(WARNING|ERROR)' $(2); then echo "read_views: FAIL the reader reported the lines above"; status=1; fi; \
    grep -q '^read_views: PASS' $(2) || status=1; exit $$status

read-views:
	@mkdir -p $(READ_VIEWS_WORK) $(REPORTS_DIR)
	@( status=0; \
	$(PYTHON_EXE) scripts/read_gds.py $(HANDOFF)/final.gds --top $(DESIGN_TOP) --macro $(MACRO_NAME) --macros 20 \
	    --width $$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(BUILD_DIR)/final.def) \
	    --height $$(awk '/^DIEAREA/ {print ($$8 - $$4) / 1000; exit}' $(BUILD_DIR)/final.def) || status=1; \
	($(call read_view,openroad -no_splash,$(READ_VIEWS_WORK)/lef.log,VIEWS_KIND=lef)) || status=1; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    ($(call read_view,sta,$(READ_VIEWS_WORK)/model_$${mode}_$${corner}.log,VIEWS_KIND=model VIEWS_MODEL=$(HANDOFF)/$(DESIGN)_$${mode}_$${corner}.lib)) || status=1; \
	    ($(call read_view,sta,$(READ_VIEWS_WORK)/timing_$${mode}_$${corner}.log,VIEWS_KIND=timing VIEWS_MODE=$${mode} VIEWS_CORNER=$${corner} VIEWS_SDC=$(HANDOFF)/$(DESIGN)_$${mode}.sdc)) || status=1; \
	done; done; \
	exit $$status ) > $(REPORTS_DIR)/read_views.rpt; status=$$?; cat $(REPORTS_DIR)/read_views.rpt; exit $$status

# The readers must also be seen to fail on an SDC that names a register
# the netlist does not have, and on one whose pix_clk is a tenth slower
# than the design description sets.
test-read-views:
	@mkdir -p $(READ_VIEWS_WORK)
	sed 's/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {no_such_register\/CLK}]/' \
	    $(HANDOFF)/$(DESIGN)_hdr_on.sdc > $(READ_VIEWS_WORK)/wrong_pin.sdc
	@if ($(call read_view,sta,$(READ_VIEWS_WORK)/wrong_pin.log,VIEWS_KIND=timing VIEWS_MODE=hdr_on VIEWS_CORNER=fast_1p32V_m40C VIEWS_SDC=$(READ_VIEWS_WORK)/wrong_pin.sdc)); then \
	    echo "read_views passed an SDC with a wrong pin"; exit 1; \
	else \
	    echo "read_views: wrong pin found as expected"; \
	fi
	awk '/^create_clock .*-name pix_clk / { for (field = 1; field < NF; field++) if ($$field == "-period") $$(field + 1) *= 1.1 } { print }' \
	    $(HANDOFF)/$(DESIGN)_hdr_on.sdc > $(READ_VIEWS_WORK)/wrong_period.sdc
	@if ($(call read_view,sta,$(READ_VIEWS_WORK)/wrong_period.log,VIEWS_KIND=timing VIEWS_MODE=hdr_on VIEWS_CORNER=fast_1p32V_m40C VIEWS_SDC=$(READ_VIEWS_WORK)/wrong_period.sdc)); then \
	    echo "read_views passed an SDC with a wrong period"; exit 1; \
	elif ! grep -q '^read_views: FAIL pix_clk runs at' $(READ_VIEWS_WORK)/wrong_period.log; then \
	    echo "read_views failed without naming the pix_clk period"; exit 1; \
	else \
	    echo "read_views: wrong period found as expected"; \
	fi

# The views run six at a time on two threads each, once the layout is
# built at the flow's own thread count. The power intent is checked once
# the abstract and the netlist with supplies are written.
handoff: $(BUILD_DIR)/final.gds test-views-check
	$(MAKE) -j 6 PNR_THREADS=2 handoff-views
	python3 scripts/check_views.py $(HANDOFF) $(DESIGN) $(HANDOFF)/$(DESIGN).lef > $(REPORTS_DIR)/check_views.rpt; \
	    status=$$?; cat $(REPORTS_DIR)/check_views.rpt; exit $$status
	$(MAKE) PNR_THREADS=2 check-domain-netlist test-upf-check
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v upf/$(DESIGN).upf $(HANDOFF)/
	mkdir -p $(HANDOFF)/spef $(HANDOFF)/ir
	cp $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef) $(HANDOFF)/spef/
	$(MAKE) read-views test-read-views
	cp $(SIGNOFF_OUT)/ir/*.voltage.csv $(SIGNOFF_OUT)/ir/*.current.csv $(HANDOFF)/ir/
	python3 scripts/check_supply.py $(SIGNOFF_OUT) $(BUILD_DIR)/final.def > $(HANDOFF)/ir/supply.rpt || \
	    grep -q '^check_supply: FAIL' $(HANDOFF)/ir/supply.rpt
	$(MAKE) --no-print-directory ir-maps SIGNOFF_OUT=$(SIGNOFF_OUT) IR_MAPS_OUT=$(HANDOFF)/ir > $(HANDOFF)/ir/ir_maps.rpt 2>&1 || \
	    grep -q '^ir_maps: FAIL' $(HANDOFF)/ir/ir_maps.rpt
	cat $(HANDOFF)/ir/ir_maps.rpt
	cd $(HANDOFF) && sha256sum $$(find . -type f ! -name manifest.sha256 | sort) > manifest.sha256

# Upper bound of what the metal fill costs in slack, which the sign-off
# extraction leaves out. Outside CI and sign-off.
fill-bound: $(BUILD_DIR)/final.gds
	for run in hdr_on:slow hdr_on:fast hdr_off:fast scan_shift:fast; do \
	    BOUND_MODE=$${run%:*} BOUND_CORNER=$${run#*:} $(call pnr,scripts/fill_timing_bound.tcl,$(LOGS)/fill_bound_$${run%:*}_$${run#*:}.log) || exit 1; \
	done
	grep -h "^fill bound" $(LOGS)/fill_bound_*.log | tee $(REPORTS_DIR)/fill_bound.rpt

clean:
	rm -rf $(BUILD_DIR)
