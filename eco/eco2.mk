# METAL-ONLY ECO 2: a full-scale raw sample linearizes to 4095, unless
# RAW_CLIP_OFF (0x13) is set. Release 2.3's RTL, bench, model and flow
# stages stay as they are; the change is the patches in eco/eco2/, which
# make applies to a copy, and the gate table, which the ECO's stages apply
# to a copy of release 2.3's routed database from its spare cells.

ECO := eco2
ECO_DESIGN := $(CONFIG)_$(ECO)
ECO_DIR := build/$(ECO_DESIGN)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SIGNOFF := signoff/$(ECO_DESIGN).toml
ECO_FROZEN_FILES = $(RTL_FILES) model/hdr_model_pkg.sv tb/teignmouth_hdr_tb.sv
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports

.PHONY: eco2-signoff-equiv eco2-synth-equiv eco2-src eco2-synth eco2-function eco2-insertion eco2-patch eco2-route eco2-final eco2-compare eco2-paths eco2-equiv check-release-def eco2-masks eco2-ci eco2-signoff eco2-test-compare

# PATCHED COPY of release 2.3's RTL, model and bench
$(ECO_DIR)/src.inputs: $(ECO_FROZEN_FILES) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SRC)/applied: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_FROZEN_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cp $(ECO_DIR)/src.inputs $@

eco2-src: $(ECO_SRC)/applied

# SYNTHESIS of the patched RTL with release 2.3's synthesis script, its
# operators and registers built as release 2.3's synthesis built them.
# Release 2.3's synthesis is run again to write its record of choices,
# and its netlist has to be release 2.3's byte for byte.
ECO_CHOICES_DIR := $(ECO_DIR)/release_choices
ECO_CHOICES := $(ECO_CHOICES_DIR)/choices.txt

$(ECO_CHOICES): $(BUILD_DIR)/synth.v FORCE
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_CHOICES_DIR) SYNTH_STAGES=$(ECO_CHOICES_DIR)/synth_stages \
	    SYNTH_SCRIPT=tools/synth_choices.tcl SYNTH_CHOICES=$(abspath $(ECO_CHOICES))
	test -s $@
	cmp $(ECO_CHOICES_DIR)/synth.v $(BUILD_DIR)/synth.v && echo "release 2.3's synthesis: the same netlist, byte for byte"

ECO_SYNTH_VARS = SYNTH_SCRIPT=tools/synth_like.tcl SYNTH_LIKE=$(abspath $(ECO_CHOICES)) \
    SYNTH_CHOICES=$(abspath $(ECO_DIR))/reports/synth_choices.txt

$(ECO_DIR)/synth.v: $(ECO_SRC)/applied $(ECO_CHOICES) FORCE
	$(MAKE) --no-print-directory synth ECO_LEVEL=2 BUILD_DIR=$(ECO_DIR) SYNTH_STAGES=$(ECO_DIR)/synth_stages RTL_FILES="$(ECO_RTL_FILES)" \
	    $(ECO_SYNTH_VARS)
	grep 'FLOW-063' $(ECO_DIR)/logs/synth.log

eco2-synth: $(ECO_DIR)/synth.v

# FUNCTION: lock, design, bench, coverage and mutants of the patched copy
eco2-function: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff_function

# INSERTION STUDY on release 2.3's final layout and sign-off parasitics
ECO_FLOW := flow/$(DESIGN)_$(ECO)
RELEASE_SPEF := $(BUILD_DIR)/signoff/parasitics/slow_1p08V_125C.spef

eco2-insertion: $(BUILD_DIR)/final.gds
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	RELEASE_DIR=$(BUILD_DIR) INSERTION_SPEF=$(RELEASE_SPEF) BUILD_DIR=$(ECO_DIR) \
	    $(call pnr,$(ECO_FLOW)/insertion.tcl,$(ECO_LOGS)/insertion.log)
	grep '^insertion:' $(ECO_LOGS)/insertion.log | tee $(ECO_REPORTS)/insertion.rpt

# LAYOUT
# Each stage reads the database of the stage before and saves its own;
# the first reads release 2.3's routed database, which it never writes.
ECO_START := $(BUILD_DIR)/final.odb
ECO_GATES := eco/$(ECO)/gates.tsv
ECO_STAGE_INPUTS := $(ECO_FLOW)/lib.tcl $(ECO_GATES) $(STAGE_INPUTS)
# $(1): stage script, $(2): log
eco_pnr = BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_GATES=$(ECO_GATES) ECO_SPARES=$(BUILD_DIR)/spares.tsv \
    $(call pnr,$(1),$(2))

# GATE CHANGE: fill off, spares connected from the gate table, wires of
# the changed nets destroyed
$(ECO_DIR)/patch.inputs: $(BUILD_DIR)/final.gds $(ECO_FLOW)/patch.tcl $(ECO_STAGE_INPUTS) FORCE
	$(stamp)

$(ECO_DIR)/eco2_patch.odb: $(ECO_DIR)/patch.inputs
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call eco_pnr,$(ECO_FLOW)/patch.tcl,$(ECO_LOGS)/eco2_patch.log)
	grep -E '^(eco|spares):' $(ECO_LOGS)/eco2_patch.log

eco2-patch: $(ECO_DIR)/eco2_patch.odb

# ROUTES of the changed nets in a scratch session with every other net
# held, spliced into the patched layout
$(ECO_DIR)/route.inputs: $(ECO_DIR)/eco2_patch.odb $(ECO_FLOW)/route.tcl scripts/def_splice.py $(ECO_STAGE_INPUTS) FORCE
	$(stamp)

$(ECO_DIR)/eco2_route.def: $(ECO_DIR)/route.inputs
	$(call eco_pnr,$(ECO_FLOW)/route.tcl,$(ECO_LOGS)/eco2_route.log)
	grep -E '^eco:' $(ECO_LOGS)/eco2_route.log
	python3 scripts/def_splice.py $(ECO_DIR)/eco2_patch.def $(ECO_DIR)/eco2_scratch.def $(ECO_DIR)/eco2_routed_nets.txt $@

eco2-route: $(ECO_DIR)/eco2_route.def

# FINAL: metal fill again, database, DEF, netlist, GDS and picture
$(ECO_DIR)/final.inputs: $(ECO_DIR)/eco2_route.def $(ECO_FLOW)/final.tcl scripts/merge_gds.py $(PICTURE_SCRIPTS) FORCE
	$(stamp)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.inputs
	ECO_FILL_RULES=$(BUILD_DIR)/fill_rules.json $(call eco_pnr,$(ECO_FLOW)/final.tcl,$(ECO_LOGS)/final.log)
	grep -E '^(eco|fill|spares):' $(ECO_LOGS)/final.log
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO_DIR)/final.def $@ $(PLATFORM_DIR) $(MACRO_NAME) > $(ECO_LOGS)/merge_gds.log 2>&1
	$(MAKE) --no-print-directory layout-image LAYOUT_DEF=$(ECO_DIR)/final.def LAYOUT_IMAGE=$(ECO_REPORTS)/layout.png

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.gds

eco2-final: $(ECO_DIR)/final.gds

# CHECKS
# The project's checks run on the ECO's build folder in a run of the
# Makefile of its own, where release 2.3's layout rules are left out and
# the gate table names the used spares.
ECO_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=2 BUILD_DIR=$(ECO_DIR) SYNTH_STAGES=$(ECO_DIR)/synth_stages \
    RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF=$(ECO_SIGNOFF) ECO_GATES=$(abspath $(ECO_GATES)) \
    DESIGN_JSON=eco/$(ECO_DESIGN).json $(ECO_SYNTH_VARS)

# CELLS AND NETS against release 2.3's layout: no cell added, removed,
# moved or resized, and the nets rerouted beyond the change's own
eco2-compare: $(ECO_DIR)/final.gds
	python3 scripts/def_compare.py $(BUILD_DIR)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/eco2_nets.txt \
	    > $(ECO_REPORTS)/eco2_compare.rpt; status=$$?; cat $(ECO_REPORTS)/eco2_compare.rpt; exit $$status

# ECO PATHS: setup and hold through every cell of the gate table, on the
# parasitics of the ECO's sign-off run
ECO_SIGNOFF_OUT ?= $(ECO_DIR)/signoff

eco2-paths: $(ECO_DIR)/final.gds
	status=0; for mode in hdr_on hdr_off scan_shift; do \
	    PATHS_MODE=$$mode PATHS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	        $(call eco_pnr,$(ECO_FLOW)/paths.tcl,$(ECO_LOGS)/paths_$$mode.log) || status=1; \
	    grep '^paths:' $(ECO_LOGS)/paths_$$mode.log || status=1; \
	done; exit $$status

# EQUIVALENCE of the ECO's final netlist with the patched RTL in one step,
# the project's own proof. The patched RTL's synthesis is not the netlist
# that the layout grew from, and the project's two-step proof by way of it
# found 384 registers without a partner (runs r56 and r60).
eco2-equiv: private RTL_FILES := $(ECO_RTL_FILES)
eco2-equiv: $(ECO_DIR)/final.gds
	$(call equivalence_direct,$(ECO_DIR)/final.v,$(shell readlink -f $(ECO_DIR))/equivalence)

# In CI, two steps: sign-off's equiv proves the final netlist against the
# patched RTL's synthesis (built like release 2.3's), and the project's
# first step proves that synthesis against the patched RTL, guided by its
# stages. Sign-off's rtl check, which pairs the same two, takes about 20
# minutes and runs in the whole sign-off.
eco2-synth-equiv: private RTL_FILES := $(ECO_RTL_FILES)
eco2-synth-equiv: $(ECO_DIR)/synth.v
	$(call equivalence_synth,$(ECO_DIR)/synth.v,$(shell readlink -f $(ECO_DIR))/equivalence_synth,$(ECO_DIR)/synth_stages)

eco2-signoff-equiv: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
	signoff run $(ECO_SIGNOFF) --only equiv --out $(ECO_DIR)/signoff_equiv
	$(MAKE) eco2-synth-equiv

include eco/eco2_netlist.mk
include eco/eco2_checks.mk

# Release 2.3's layout, the ECO's start, must be rebuilt byte for byte.
check-release-def: $(BUILD_DIR)/final.gds
	sha256sum -c eco/$(ECO)/release_2_3_def.sha256

# MASKS that differ between release 2.3's GDS and the ECO's, layer by layer
eco2-masks: $(ECO_DIR)/final.gds
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(BUILD_DIR)/final.gds $(ECO_DIR)/final.gds | tee $(ECO_REPORTS)/masks.rpt

# CI: the ECO's function, its layout from release 2.3's database, its
# routing check and sign-off's equivalence checks. The project's one-step
# proof (eco2-equiv) runs in eco2-signoff: it takes 10 to 17 minutes.
eco2-ci: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff_function
	$(MAKE) check-release-def
	$(MAKE) eco2-final
	$(MAKE) eco2-compare eco2-test-compare
	$(MAKE) eco2-signoff-equiv

# SIGN-OFF of the ECO's final layout and the project's checks on it. Every
# step runs even after one has failed, and a failure leaves a mark.
ECO_SIGNOFF_FAILED := $(ECO_DIR)/signoff.failed

eco2-signoff: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
	@rm -f $(ECO_SIGNOFF_FAILED)
	signoff run $(ECO_SIGNOFF) --out $(ECO_DIR)/signoff || echo "ECO sign-off run" >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) eco2-paths ECO_SIGNOFF_OUT=$(ECO_DIR)/signoff || echo eco2-paths >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) eco2-compare eco2-test-compare || echo eco2-compare >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) eco2-equiv || echo eco2-equiv >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) eco2-masks || echo eco2-masks >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) eco2-netlist-checks || echo eco2-netlist-checks >> $(ECO_SIGNOFF_FAILED)
	$(ECO_MAKE) worst-paths SIGNOFF_OUT=$(ECO_DIR)/signoff || echo "ECO worst-paths" >> $(ECO_SIGNOFF_FAILED)
	$(ECO_MAKE) sram-read SIGNOFF_OUT=$(ECO_DIR)/signoff || echo "ECO sram-read" >> $(ECO_SIGNOFF_FAILED)
	$(ECO_MAKE) handoff SIGNOFF_OUT=$(ECO_DIR)/signoff || echo "ECO handoff" >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) eco2-layout-checks || echo eco2-layout-checks >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) eco2-view-checks || echo eco2-view-checks >> $(ECO_SIGNOFF_FAILED)
	$(ECO_MAKE) fill-bound || echo "ECO fill-bound" >> $(ECO_SIGNOFF_FAILED)
	@if [ -s $(ECO_SIGNOFF_FAILED) ]; then echo "make eco2-signoff: failed in" $$(cat $(ECO_SIGNOFF_FAILED)); exit 1; fi

# The comparison must also fail on the ECO's layout with one cell moved.
eco2-test-compare: $(ECO_DIR)/final.gds
	sed -f tests/cases/eco2_cell_moved.sed $(ECO_DIR)/final.def > $(ECO_DIR)/compare_fault.def
	@if cmp -s $(ECO_DIR)/final.def $(ECO_DIR)/compare_fault.def; then echo "eco2-test-compare: the fault did not apply"; exit 1; fi
	@if python3 scripts/def_compare.py $(BUILD_DIR)/final.def $(ECO_DIR)/compare_fault.def $(ECO_DIR)/eco2_nets.txt \
	    > $(ECO_REPORTS)/eco2_compare_fault.rpt; then \
	    echo "def_compare passed a layout with a moved cell"; exit 1; fi
	grep -E 'cells added|moved:' $(ECO_REPORTS)/eco2_compare_fault.rpt
	rm -f $(ECO_DIR)/compare_fault.def
