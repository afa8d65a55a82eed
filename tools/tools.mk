# How each step calls the team's tools. The Makefile includes this file
# and names only the variables below.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR

# SYNTHESIS (gatesyn)
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_KEEP_MODULES ?= hdr_aon hdr_core hdr_pkt_decoder* hdr_config* hdr_bypass* hdr_frame_ctrl* \
    hdr_power_ctrl* hdr_out_select* hdr_input_stage* hdr_line_buffer* hdr_window* hdr_tensor* \
    hdr_solver* hdr_regression* hdr_bist*
SYNTH_STAGES ?= $(BUILD_DIR)/synth_stages
# Setup time that synthesis keeps in hand beyond the constraints' uncertainty
SYNTH_SETUP_MARGIN ?= 0.4
export SYNTH_THREADS SYNTH_EFFORT SYNTH_KEEP_MODULES SYNTH_STAGES SYNTH_SETUP_MARGIN
# The script: tools/synth.tcl for release 2.3; tools/synth_choices.tcl
# writes release 2.3's record of choices (SYNTH_CHOICES) as well, and
# tools/synth_like.tcl builds an ECO's patched RTL as that record
# (SYNTH_LIKE) tells.
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_LIKE ?=
SYNTH_CHOICES ?=
export SYNTH_LIKE SYNTH_CHOICES
# $(1): run record, then the log
synthesize = gatesyn --run-record $(1) $(SYNTH_SCRIPT) > $(2) 2>&1

# PLACE AND ROUTE (laypnr, which takes OpenROAD's commands)
PNR_THREADS ?= 8
# $(1): stage script, $(2): log
pnr = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null
# laypnr's own commands and options, which the stages read after their
# constraints
PNR_SETTINGS ?= tools/pnr_settings.tcl
export PNR_SETTINGS

# SIMULATION (poppy)
SIM_THREADS ?= 2
simulate = poppy sim

# EQUIVALENCE (eqcheck) of a layout's netlist against the RTL
# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the build folder's real path with its inputs one
# folder below. The scan outputs, which the RTL ties low, come off every
# design, and scan enable is held low.
# The reference that synthesis writes from the RTL, in $(1)/in
define equivalence_reference
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN_TOP) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(PLATFORM_DIR)/lib/$(MACRO_NAME)_slow_1p08V_125C.lib --remove-port scan_out \
	    -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
endef

# A layout's netlist against the RTL in one step, with no synthesis in
# between. The proof by way of the synthesized netlist found no relation
# between release 2.5's registers in its second step within 600 s (382
# without a partner, run r68), as it had not for ECO 2's netlist.
# $(1): layout netlist, $(2): working folder
define equivalence_direct
	$(call equivalence_reference,$(2))
	python3 tools/strip_ports.py $(1) scan_out > $(2)/in/net.v
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@PLATFORM@|$(PLATFORM_DIR)|g' -e 's|@MACRO@|$(MACRO_NAME)|g' \
	    -e 's|@WALL@|$(EQUIV_DIRECT_WALL_S)|g' -e 's|@THREADS@|$(EQUIV_DIRECT_THREADS)|g' tools/equivalence_direct.yaml > $(2)/direct.yaml
	cd $(2) && eqcheck --config direct.yaml > equivalence.log 2>&1; status=$$?; grep -h 'Verdict' $(2)/equivalence.log; exit $$status
endef
# On several threads the search races itself, and its time on the same
# inputs spread from under 3 minutes to over an hour with points left
# open (3 open after 3600 s in a CI run, 64 after 1800 s alone). On one
# thread it passed for ECO 2 in 631, 977 and 997 s in three runs (run
# r60) and for release 2.5 in 415 s (run r68), so the proof runs on one
# thread, and the budget leaves room for a slower machine.
EQUIV_DIRECT_THREADS ?= 1
EQUIV_DIRECT_WALL_S ?= 3600
