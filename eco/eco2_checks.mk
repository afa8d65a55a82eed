# CHECKS OF ECO 2's LAYOUT
# The check scripts take the gate table and the ECO's design description
# from ECO_GATES and DESIGN_JSON in their environment, which ECO_MAKE
# exports by setting them on its command line. The bad cases below set
# them for themselves.
ECO_CHECK_THREADS := 4
ECO_CHECK_MAKE = $(ECO_MAKE) PNR_THREADS=$(ECO_CHECK_THREADS)
ECO_BAD_CASES := $(ECO_DIR)/bad_cases
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_GATE_TABLE := $(abspath $(ECO_GATES))

.PHONY: eco2-layout-checks eco2-view-checks

eco2-layout-checks: PNR_THREADS = $(ECO_CHECK_THREADS)

# Faults put into the ECO's final layout, each of which the floorplan
# check must name
ECO_SPARE_FAULTS := 'every input of the spare logic.*spare_grid_r00c07_buf/A on eco2_p0_east' \
    'every spare that the gate table uses.*spare_chan_tn3t1_mux/A0 on eco2_clip_enable_aon, not eco2_clip_enable' \
    'every spare FIXED inside.*spare_bank_cfg_flop09 PLACED'

# Netlist edits of the crossing, each with the failures that the boundary
# check must report
ECO_BOUNDARY_FAULTS_enable_bypass := 'FAIL into switched domain: net eco2_clip_enable_aon driven by spare_bank_cfg_flop09' \
    'FAIL eco crossing eco2_clip_enable, which the gate table runs into the switched domain, has no switched load'
ECO_BOUNDARY_FAULTS_gate_off_enable := 'FAIL into switched domain: net eco2_clip_enable driven by spare_strip_s04_and0'

eco2-layout-checks:
	@mkdir -p $(ECO_BAD_CASES) $(ECO_LOGS)

# FLOORPLAN AND SPARES
	$(ECO_CHECK_MAKE) check-floorplan-final
	SPARE_FAULT_SOURCE=$(ECO_DIR)/final.def SPARE_FAULT_DEF=$(ECO_BAD_CASES)/spare_faults.def \
	    openroad -exit -no_init -no_splash -threads 2 tests/cases/eco2_spare_faults.tcl > $(ECO_LOGS)/eco2_spare_faults.log 2>&1
	@grep '^spare fault:' $(ECO_LOGS)/eco2_spare_faults.log
	@if ECO_GATES=$(ECO_GATE_TABLE) CHECK_DEF=$(ECO_BAD_CASES)/spare_faults.def CHECK_SETUP=$(FLOW)/setup.tcl CHECK_SIGNOFF=$(ECO_SIGNOFF) \
	    openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl > $(ECO_LOGS)/check_floorplan_eco2_faults.log 2>&1; then \
	    echo "check_floorplan passed ECO 2's layout with faulty spares"; exit 1; \
	fi
	@for fault in $(ECO_SPARE_FAULTS); do \
	    grep '^FAIL:' $(ECO_LOGS)/check_floorplan_eco2_faults.log | grep -qE "$$fault" || { echo "check_floorplan did not fail on: $$fault"; exit 1; }; \
	done
	@grep -E '^(FAIL|check_floorplan):' $(ECO_LOGS)/check_floorplan_eco2_faults.log; echo "check_floorplan: ECO 2's spare faults found as expected"

# DOMAIN BOUNDARY
	$(ECO_CHECK_MAKE) check-boundary-final
	@for case in enable_bypass gate_off_enable; do \
	    sed -f tests/cases/eco2_$$case.sed $(ECO_DIR)/final.v > $(ECO_BAD_CASES)/$$case.v; \
	    if cmp -s $(ECO_DIR)/final.v $(ECO_BAD_CASES)/$$case.v; then echo "tests/cases/eco2_$$case.sed changed nothing"; exit 1; fi; \
	    if ECO_GATES=$(ECO_GATE_TABLE) python3 scripts/check_domain_boundary.py $(ECO_BAD_CASES)/$$case.v $(BOUNDARY_LIBS) \
	            --def $(ECO_DIR)/final.def > $(ECO_LOGS)/check_boundary_eco2_$$case.log; then \
	        cat $(ECO_LOGS)/check_boundary_eco2_$$case.log; echo "check_domain_boundary passed ECO 2 with $$case"; exit 1; \
	    fi; \
	    grep '^FAIL' $(ECO_LOGS)/check_boundary_eco2_$$case.log; \
	done
	@for fault in $(ECO_BOUNDARY_FAULTS_enable_bypass); do \
	    grep -qF "$$fault" $(ECO_LOGS)/check_boundary_eco2_enable_bypass.log || { echo "check_domain_boundary did not report: $$fault"; exit 1; }; \
	done
	@for fault in $(ECO_BOUNDARY_FAULTS_gate_off_enable); do \
	    grep -qF "$$fault" $(ECO_LOGS)/check_boundary_eco2_gate_off_enable.log || { echo "check_domain_boundary did not report: $$fault"; exit 1; }; \
	done
	@echo "check_domain_boundary: ECO 2's bypassed and misbuilt input gate found as expected"

# POWER INTENT
	$(ECO_CHECK_MAKE) test-upf-check
	sed -f tests/cases/eco2_gate_off_enable.sed $(ECO_HANDOFF)/$(DESIGN).v > $(ECO_BAD_CASES)/gate_off_enable_domains.v
	@if cmp -s $(ECO_HANDOFF)/$(DESIGN).v $(ECO_BAD_CASES)/gate_off_enable_domains.v; then echo "tests/cases/eco2_gate_off_enable.sed changed nothing"; exit 1; fi
	@if ECO_GATES=$(ECO_GATE_TABLE) UPF_FILE=upf/$(DESIGN).upf UPF_NETLIST=$(ECO_BAD_CASES)/gate_off_enable_domains.v \
	        UPF_ABSTRACT=$(ECO_HANDOFF)/$(DESIGN).lef UPF_PENDING=signoff/pending \
	        $(call pnr,scripts/check_upf.tcl,$(ECO_LOGS)/check_upf_eco2_gate_off_enable.log); then \
	    echo "check_upf passed ECO 2 with its input gate off the enable"; exit 1; \
	elif ! grep -q '^check_upf: FAIL ECO input gate u_aon/spare_strip_s04_and0 ' $(ECO_LOGS)/check_upf_eco2_gate_off_enable.log; then \
	    grep '^check_upf:' $(ECO_LOGS)/check_upf_eco2_gate_off_enable.log; echo "check_upf failed without naming the ECO's input gate"; exit 1; \
	else \
	    grep '^check_upf: FAIL' $(ECO_LOGS)/check_upf_eco2_gate_off_enable.log; echo "check_upf: ECO 2's input gate off the enable found as expected"; \
	fi

# VIEWS, SUPPLY AND IR of the hand-off that `$(ECO_MAKE) handoff` wrote
# from the ECO's sign-off run. Every step runs even after one has failed,
# and the target fails at the end with the list. The IR summary goes to
# the ECO's own folder, not to doc/.
eco2-view-checks: SIGNOFF_OUT = $(ECO_DIR)/signoff
eco2-view-checks: ECO_VIEWS_FAILED = $(ECO_DIR)/view_checks.failed
eco2-view-checks:
	@mkdir -p $(ECO_BAD_CASES) $(ECO_LOGS) $(ECO_REPORTS)
	@rm -f $(ECO_VIEWS_FAILED)
	@test -f $(SIGNOFF_OUT)/report.json || echo "no sign-off run in $(SIGNOFF_OUT)" >> $(ECO_VIEWS_FAILED)
	@test -f $(ECO_HANDOFF)/manifest.sha256 || echo "no hand-off in $(ECO_HANDOFF)" >> $(ECO_VIEWS_FAILED)

# VIEWS
	$(ECO_CHECK_MAKE) test-views-check || echo test-views-check >> $(ECO_VIEWS_FAILED)
	DESIGN_JSON=eco/$(ECO_DESIGN).json python3 scripts/check_views.py $(ECO_HANDOFF) $(DESIGN) $(ECO_HANDOFF)/$(DESIGN).lef \
	    > $(ECO_REPORTS)/check_views.rpt; status=$$?; cat $(ECO_REPORTS)/check_views.rpt; \
	    [ $$status -eq 0 ] || echo check_views >> $(ECO_VIEWS_FAILED)
	@if DESIGN_JSON=tests/cases/eco2_period_off.json python3 scripts/check_views.py $(ECO_HANDOFF) $(DESIGN) $(ECO_HANDOFF)/$(DESIGN).lef \
	        > $(ECO_LOGS)/check_views_period_off.log; then \
	    echo "check_views passed ECO 2's views against a description with another pix_clk period" >> $(ECO_VIEWS_FAILED); \
	elif ! grep -q '_hdr_on.sdc: pix_clk period [0-9.]* ns, expected 6.666 ns' $(ECO_LOGS)/check_views_period_off.log; then \
	    echo "check_views failed without naming the description's pix_clk period" >> $(ECO_VIEWS_FAILED); \
	else \
	    grep 'expected 6.666 ns' $(ECO_LOGS)/check_views_period_off.log; echo "check_views: the description's period read as expected"; \
	fi
	$(ECO_CHECK_MAKE) read-views test-read-views || echo read-views >> $(ECO_VIEWS_FAILED)
	@if VIEWS_DIR=$(ECO_HANDOFF) VIEWS_WORK=$(ECO_BAD_CASES) DESIGN_JSON=tests/cases/eco2_period_off.json VIEWS_KIND=timing \
	        VIEWS_MODE=hdr_on VIEWS_CORNER=fast_1p32V_m40C VIEWS_SDC=$(ECO_HANDOFF)/$(DESIGN)_hdr_on.sdc \
	        sta -no_init -exit scripts/read_views.tcl > $(ECO_LOGS)/read_views_period_off.log 2>&1 && \
	        grep -q '^read_views: PASS' $(ECO_LOGS)/read_views_period_off.log; then \
	    echo "read_views passed ECO 2's SDC against a description with another pix_clk period" >> $(ECO_VIEWS_FAILED); \
	elif ! grep -q '^read_views: FAIL pix_clk runs at .* expected 6.666 ns' $(ECO_LOGS)/read_views_period_off.log; then \
	    echo "read_views failed without naming the description's pix_clk period" >> $(ECO_VIEWS_FAILED); \
	else \
	    grep '^read_views: FAIL' $(ECO_LOGS)/read_views_period_off.log; echo "read_views: the description's period read as expected"; \
	fi

# SUPPLY AND IR
	$(ECO_CHECK_MAKE) check-supply SIGNOFF_OUT=$(SIGNOFF_OUT) || echo check-supply >> $(ECO_VIEWS_FAILED)
	$(ECO_CHECK_MAKE) ir-maps SIGNOFF_OUT=$(SIGNOFF_OUT) IR_MAPS_OUT=$(ECO_DIR)/ir IR_RUN="of ECO 2 at commit $(COMMIT)" \
	    || echo ir-maps >> $(ECO_VIEWS_FAILED)
	@if [ -s $(ECO_VIEWS_FAILED) ]; then echo "eco2-view-checks: failed in:"; sed 's/^/  /' $(ECO_VIEWS_FAILED); exit 1; fi
