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
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco1-src eco1-synth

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
eco1-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"
