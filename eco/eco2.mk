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

.PHONY: eco2-src eco2-synth eco2-function

# PATCHED COPY of release 2.3's RTL, model and bench
$(ECO_DIR)/src.inputs: $(ECO_FROZEN_FILES) $(ECO_PATCHES) eco/eco2.mk FORCE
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

# SYNTHESIS of the patched RTL with release 2.3's synthesis script
$(ECO_DIR)/synth.v: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory synth ECO_LEVEL=2 BUILD_DIR=$(ECO_DIR) SYNTH_STAGES=$(ECO_DIR)/synth_stages RTL_FILES="$(ECO_RTL_FILES)"

eco2-synth: $(ECO_DIR)/synth.v

# FUNCTION: lock, design, bench, coverage and mutants of the patched copy
eco2-function: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff_function

