# FUNCTIONAL ECO 1: fully flagged pixels take their quad's value.
# Release 1.0's RTL, bench, model, constraints and flow stay as they are.
# The change is the patches in eco/eco1/, which make applies to a copy of
# the frozen files; the ECO's layout is made by a script on a copy of the
# frozen routed database.

ECO := eco1
ECO_DESIGN := $(DESIGN)_$(ECO)
ECO_DIR := build/$(ECO_DESIGN)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SIGNOFF := signoff/$(ECO_DESIGN).toml
ECO_FROZEN_FILES = $(RTL_FILES) model/hdr_model_pkg.sv tb/teignmouth_hdr_tb.sv
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco1-src eco1-synth eco1-patch eco1-edit eco1-route eco1-repair eco1-final eco1-early eco1-check-route \
    eco1-equiv eco1-ci eco1-signoff eco1-fill-bound check-frozen-def

# PATCHED COPY of the frozen RTL, model and bench
$(ECO_DIR)/src.inputs: $(ECO_FROZEN_FILES) $(ECO_PATCHES) eco/eco1.mk FORCE
	$(stamp)

$(ECO_SRC)/applied: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_FROZEN_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cp $(ECO_DIR)/src.inputs $@

eco1-src: $(ECO_SRC)/applied

# SYNTHESIS of the patched RTL with the frozen synthesis script
$(ECO_DIR)/synth.v: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory synth ECO_LEVEL=1 BUILD_DIR=$(ECO_DIR) SYNTH_STAGES=$(ECO_DIR)/synth_stages RTL_FILES="$(ECO_RTL_FILES)"

eco1-synth: $(ECO_DIR)/synth.v

# LAYOUT
# Each step reads the database of the step before and saves its own; the
# first reads the frozen routed database, which it never writes.
ECO_FLOW := flow/$(ECO_DESIGN)
ECO_START := $(BUILD_DIR)/final.odb
ECO_STAGE_INPUTS := $(ECO_FLOW)/lib.tcl $(STAGE_INPUTS)
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
# $(1): step script, $(2): log
eco_pnr = BUILD_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_DIR)/eco1_patch.tcl \
    $(call pnr,$(1),$(2))

# NETLIST PATCH: the cones of the changed and added registers
$(ECO_DIR)/patch.inputs: $(BUILD_DIR)/synth.v $(ECO_DIR)/synth.v $(BUILD_DIR)/final.gds scripts/eco_patch.py scripts/netlist_sim.py FORCE
	$(stamp)

$(ECO_DIR)/eco1_patch.tcl: $(ECO_DIR)/patch.inputs
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_patch.py $(BUILD_DIR)/synth.v $(ECO_DIR)/synth.v $(BUILD_DIR)/final.v $@ \
	    --lef $(LEF_FILES) > $(ECO_REPORTS)/eco1_patch.rpt; status=$$?; cat $(ECO_REPORTS)/eco1_patch.rpt; exit $$status

eco1-patch: $(ECO_DIR)/eco1_patch.tcl

# EDIT: gates, registers, placement, scan and global route
$(ECO_DIR)/edit.inputs: $(ECO_DIR)/eco1_patch.tcl $(BUILD_DIR)/final.gds $(ECO_FLOW)/edit.tcl $(ECO_STAGE_INPUTS) FORCE
	$(stamp)

$(ECO_DIR)/eco1_edit.odb: $(ECO_DIR)/edit.inputs
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call eco_pnr,$(ECO_FLOW)/edit.tcl,$(ECO_LOGS)/eco1_edit.log)
	grep -E '^(eco|scan|domains|supplies):' $(ECO_LOGS)/eco1_edit.log

eco1-edit: $(ECO_DIR)/eco1_edit.odb

# DETAILED ROUTE of the changed nets, with the fillers back
$(ECO_DIR)/route.inputs: $(ECO_DIR)/eco1_edit.odb $(ECO_FLOW)/route.tcl $(ECO_STAGE_INPUTS) FORCE
	$(stamp)

$(ECO_DIR)/eco1_route.odb: $(ECO_DIR)/route.inputs
	$(call eco_pnr,$(ECO_FLOW)/route.tcl,$(ECO_LOGS)/eco1_route.log)
	grep -E '^eco:' $(ECO_LOGS)/eco1_route.log
	cat $(ECO_REPORTS)/eco1_route_summary.rpt

eco1-route: $(ECO_DIR)/eco1_route.odb

# REPAIR of the patch's own paths on the routed database
$(ECO_DIR)/repair.inputs: $(ECO_DIR)/eco1_route.odb $(ECO_FLOW)/repair.tcl $(ECO_STAGE_INPUTS) FORCE
	$(stamp)

$(ECO_DIR)/eco1_repair.odb: $(ECO_DIR)/repair.inputs
	$(call eco_pnr,$(ECO_FLOW)/repair.tcl,$(ECO_LOGS)/eco1_repair.log)
	grep -E '^eco:' $(ECO_LOGS)/eco1_repair.log
	cat $(ECO_REPORTS)/eco1_repair_summary.rpt

eco1-repair: $(ECO_DIR)/eco1_repair.odb

# FINAL: antennas, metal fill, database, DEF, netlist and GDS
$(ECO_DIR)/final.inputs: $(ECO_DIR)/eco1_repair.odb $(ECO_FLOW)/final.tcl scripts/merge_gds.py FORCE
	$(stamp)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.inputs
	ECO_FILL_RULES=$(BUILD_DIR)/fill_rules.json $(call eco_pnr,$(ECO_FLOW)/final.tcl,$(ECO_LOGS)/final.log)
	grep -E '^(eco|fill):' $(ECO_LOGS)/final.log
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO_DIR)/final.def $@ $(PLATFORM_DIR) $(MACRO_NAME) > $(ECO_LOGS)/merge_gds.log 2>&1
	$(MAKE) --no-print-directory layout-image LAYOUT_DEF=$(ECO_DIR)/final.def LAYOUT_IMAGE=$(ECO_REPORTS)/layout.png

eco1-final: $(ECO_DIR)/final.gds

# CHECKS
# The shared checks run on the ECO's build folder in a run of the Makefile
# of its own, where the frozen layout rules are left out.
ECO_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 BUILD_DIR=$(ECO_DIR) SYNTH_STAGES=$(ECO_DIR)/synth_stages RTL_FILES="$(ECO_RTL_FILES)" \
    NETLIST_SIMS_DIR=$(ECO_DIR)/netlist_sims SCAN_REPORT=$(ECO_LOGS)/eco1_edit.log \
    NETLIST_MODEL=$(ECO_SRC)/model/hdr_model_pkg.sv

eco1-early: $(ECO_DIR)/eco1_edit.odb
	signoff run $(ECO_SIGNOFF) --early $(ECO_DIR)/eco1_edit.def --out $(ECO_DIR)/signoff_early

eco1-check-route: $(ECO_DIR)/eco1_repair.odb
	python3 scripts/check_route.py $(ECO_REPORTS) signoff/pending $(ECO_DESIGN) eco1_repair

# Equivalence of the routed ECO netlist with the patched RTL, by way of the
# patched RTL's synthesis
eco1-equiv: private RTL_FILES := $(ECO_RTL_FILES)
eco1-equiv: $(ECO_DIR)/eco1_repair.odb
	$(call equivalence,$(ECO_DIR)/eco1_repair.v,$(shell readlink -f $(ECO_DIR))/equivalence,$(ECO_DIR)/synth_stages,$(ECO_DIR)/synth.v)

# The frozen layout must be release 1.0's, byte for byte.
check-frozen-def: $(BUILD_DIR)/final.gds
	sha256sum -c eco/eco1/release_1_0_def.sha256

eco1-ci: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff_function
	$(MAKE) check-frozen-def
	$(MAKE) eco1-repair
	$(MAKE) eco1-early
	$(MAKE) eco1-check-route
	$(MAKE) eco1-equiv

# SIGN-OFF of the ECO's final layout and the project's checks on it
eco1-signoff: $(ECO_DIR)/final.gds
	status=0; \
	signoff run $(ECO_SIGNOFF) --out $(ECO_DIR)/signoff || status=1; \
	$(ECO_MAKE) test-boundary-check || status=1; \
	$(ECO_MAKE) check-supply SIGNOFF_OUT=$(ECO_DIR)/signoff || status=1; \
	$(ECO_MAKE) worst-paths SIGNOFF_OUT=$(ECO_DIR)/signoff || status=1; \
	$(ECO_MAKE) test-netlist-checks || status=1; \
	$(ECO_MAKE) handoff SIGNOFF_OUT=$(ECO_DIR)/signoff || status=1; \
	exit $$status

# Upper bound of what the metal fill costs in slack on the ECO's layout
eco1-fill-bound: $(ECO_DIR)/final.gds
	$(ECO_MAKE) fill-bound
