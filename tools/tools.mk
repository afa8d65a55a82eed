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
# $(1): run record, then the log
synthesize = gatesyn --run-record $(1) tools/synth.tcl > $(2) 2>&1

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
# Two steps: the RTL against the synthesized netlist, guided by the
# synthesis stages, then the synthesized netlist against the layout's.
# Each takes under half a minute, where a direct proof of the layout's
# netlist took from 3.5 minutes to more than 20.
# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the build folder's real path with its inputs one
# folder below. The scan outputs, which the RTL ties low, come off every
# design, and scan enable is held low.
EQUIV_THREADS ?= 8
# The verdict line of a proof that ended without an answer.
EQUIV_UNDECIDED := (exit 2)
EQUIV_WALL_S ?= 600
# $(1): layout netlist, $(2): working folder, $(3): folder of synthesis
# stages, $(4): synthesized netlist
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(DESIGN_TOP) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(PLATFORM_DIR)/lib/$(MACRO_NAME)_slow_1p08V_125C.lib --remove-port scan_out \
	    -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1
	python3 tools/strip_ports.py $(4) scan_out > $(2)/in/synth.v
	python3 tools/strip_ports.py $(1) scan_out > $(2)/in/net.v
	cp -r $(3) $(2)/in/stages
	for job in equivalence equivalence_netlists; do \
	    sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@PLATFORM@|$(PLATFORM_DIR)|g' -e 's|@MACRO@|$(MACRO_NAME)|g' \
	        -e 's|@WALL@|$(EQUIV_WALL_S)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' tools/$$job.yaml > $(2)/$$job.yaml; \
	done
	cd $(2) && { eqcheck --config equivalence.yaml > equivalence.log 2>&1 && \
	    eqcheck --config equivalence_netlists.yaml >> equivalence.log 2>&1; }; status=$$?; \
	    grep -h 'Verdict' equivalence.log; exit $$status
endef

# A layout's netlist against the RTL in one step, with no synthesis in
# between: for an ECO's netlist, whose synthesis of the patched RTL is
# not the one that its layout grew from.
# $(1): layout netlist, $(2): working folder
define equivalence_direct
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(DESIGN_TOP) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(PLATFORM_DIR)/lib/$(MACRO_NAME)_slow_1p08V_125C.lib --remove-port scan_out \
	    -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1
	python3 tools/strip_ports.py $(1) scan_out > $(2)/in/net.v
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@PLATFORM@|$(PLATFORM_DIR)|g' -e 's|@MACRO@|$(MACRO_NAME)|g' \
	    -e 's|@WALL@|$(EQUIV_DIRECT_WALL_S)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' tools/equivalence_direct.yaml > $(2)/direct.yaml
	cd $(2) && eqcheck --config direct.yaml > equivalence.log 2>&1; status=$$?; grep -h 'Verdict' $(2)/equivalence.log; exit $$status
endef
# The proof takes about 4 minutes alone; beside a whole sign-off run it
# used up 1800 s with 56 points open.
EQUIV_DIRECT_WALL_S ?= 3600
