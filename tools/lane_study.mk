# ONE LANE ALONE (gatesyn)
# The regression lane synthesized by itself against the stage budget of
# constraints/lane_stage.sdc, at an off-centre tap and at the centre tap,
# then the whole regression array against the same budget.
LANE_RTL ?= rtl/hdr_lane.sv
LANE_STUDY_DIR ?= $(BUILD_DIR)/lane_study
LANE_ARRAY_RTL ?= rtl/hdr_clock_gate.sv $(LANE_RTL) rtl/hdr_adder_tree.sv rtl/hdr_divider.sv rtl/hdr_regression.sv
LANE_EFFORT ?= $(SYNTH_EFFORT)
LANE_GOAL ?= balanced
LANE_THREADS ?= 2

# $(1): top, $(2): parameters, $(3): RTL files, $(4): report folder
define lane_synthesis
	rm -rf $(4) && mkdir -p $(4)
	STUDY_TOP=$(1) STUDY_PARAMETERS="$(2)" STUDY_RTL="$(3)" STUDY_REPORTS=$(4) STUDY_EFFORT=$(LANE_EFFORT) \
	    STUDY_GOAL=$(LANE_GOAL) STUDY_THREADS=$(LANE_THREADS) \
	    gatesyn --run-record $(4)/run.json tools/lane_study.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	@echo "$(4) ($(3), effort $(LANE_EFFORT), goal $(LANE_GOAL)):"
	@grep -h 'FLOW-040' $(4)/synth.log
	@grep -h -m1 'slack' $(4)/product_paths.rpt $(4)/weight_paths.rpt
	@grep -h 'area' $(4)/area.rpt
endef

.PHONY: lane-study lane-study-array
lane-study:
	$(call lane_synthesis,hdr_lane,OFFSET_X=1 OFFSET_Y=2,$(LANE_RTL),$(LANE_STUDY_DIR)/lane_1_2)
	$(call lane_synthesis,hdr_lane,OFFSET_X=0 OFFSET_Y=0,$(LANE_RTL),$(LANE_STUDY_DIR)/lane_0_0)

lane-study-array:
	$(call lane_synthesis,hdr_regression,TAPS=21,$(LANE_ARRAY_RTL),$(LANE_STUDY_DIR)/array)
