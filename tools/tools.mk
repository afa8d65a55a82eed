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
export SYNTH_THREADS SYNTH_EFFORT SYNTH_KEEP_MODULES
# $(1): run record, then the log
synthesize = gatesyn --run-record $(1) tools/synth.tcl > $(2) 2>&1

# PLACE AND ROUTE (laypnr, which takes OpenROAD's commands)
PNR_THREADS ?= 8
# $(1): stage script, $(2): log
pnr = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null

# SIMULATION (poppy) and EQUIVALENCE (eqcheck)
SIM_THREADS ?= 2
simulate = poppy sim
EQUIV_THREADS ?= 8
equivalence = eqcheck --threads $(EQUIV_THREADS)
