# Netlist simulations that sign-off does not make: scan shift through every
# chain, the four-state reset, power-down with the rail off, and the memory
# test. Each runs on the latest netlist that the flow has written and never
# starts the flow itself.

NETLIST_SIMS_DIR := $(BUILD_DIR)/netlist_sims

# DESIGN AND GATE TABLE
# An ECO's run (ECO_LEVEL) takes its own design description, whose model
# is the ECO's patched copy, and its gate table, which names the used
# spares; its chains are release 2.3's as stitched, with the new flops.
# ECO_GATES is looked at only there, since eco/eco2.mk sets it for its
# layout stages in release 2.3's run too.
NETLIST_DESIGN = --design $(or $(DESIGN_JSON),design.json)
NETLIST_GATES = $(if $(ECO_LEVEL),--gates $(or $(ECO_GATES),$(error ECO_GATES is not set in the run for ECO $(ECO_LEVEL))))
NETLIST_STITCHING = $(if $(ECO_LEVEL),--stitching build/$(CONFIG)/logs/place.log)
NETLIST_OPTIONS = $(NETLIST_DESIGN) $(NETLIST_GATES)

.PHONY: check-scan check-reset-x check-power-down check-bist-netlist netlist-checks test-netlist-checks

check-scan:
	python3 scripts/check_scan.py $(BUILD_DIR) $(NETLIST_SIMS_DIR)/scan $(NETLIST_OPTIONS) $(NETLIST_STITCHING)

check-reset-x:
	python3 scripts/check_reset_x.py $(BUILD_DIR) $(NETLIST_SIMS_DIR)/reset_x $(NETLIST_OPTIONS)

check-power-down:
	python3 scripts/check_power_down.py $(BUILD_DIR) $(NETLIST_SIMS_DIR)/power_down $(NETLIST_OPTIONS)

check-bist-netlist:
	python3 scripts/check_bist_netlist.py $(BUILD_DIR) $(NETLIST_SIMS_DIR)/bist $(NETLIST_DESIGN)

netlist-checks: check-scan check-reset-x check-power-down check-bist-netlist

# Each check must also fail on its bad input. Exit status 1 is a fault
# found; 2 means the check could not run, which fails this target too.
# $(1): script, $(2): run folder, $(3): fault case, $(4): options
define expect_fault
	@mkdir -p $(NETLIST_SIMS_DIR)
	@python3 scripts/$(1) $(BUILD_DIR) $(NETLIST_SIMS_DIR)/$(2) --fault $(3) $(4) > $(NETLIST_SIMS_DIR)/$(2).log 2>&1; \
	    status=$$?; grep -E '^[a-z_]+: (fault|FAIL)' $(NETLIST_SIMS_DIR)/$(2).log | head -4; \
	    if [ $$status -eq 1 ]; then echo "$(2): bad input failed the check as it must"; \
	    else echo "$(2): exit $$status on a bad input that must fail the check"; exit 1; fi
endef

test-netlist-checks: netlist-checks
	$(call expect_fault,check_scan.py,scan_fault,tests/cases/netlist_scan_break.json,$(NETLIST_OPTIONS) $(NETLIST_STITCHING))
	$(call expect_fault,check_scan.py,scan_skip_fault,tests/cases/netlist_scan_skip.json,$(NETLIST_OPTIONS) $(NETLIST_STITCHING))
	$(call expect_fault,check_reset_x.py,reset_x_fault,tests/cases/netlist_reset_cut.json,$(NETLIST_OPTIONS))
	$(call expect_fault,check_power_down.py,power_down_fault,tests/cases/netlist_clamp_bypass.json,$(NETLIST_OPTIONS))
	$(call expect_fault,check_power_down.py,spare_reset_fault,tests/cases/netlist_spare_reset_always_on.json,$(NETLIST_OPTIONS))
	$(call expect_fault,check_bist_netlist.py,bist_fault,tests/cases/sram_stuck_bit.json,$(NETLIST_DESIGN))
ifeq ($(ECO_LEVEL),2)
	$(call expect_fault,check_scan.py,eco2_flop_off_chain_fault,tests/cases/netlist_eco2_flop_off_chain.json,$(NETLIST_OPTIONS) $(NETLIST_STITCHING))
	$(call expect_fault,check_reset_x.py,eco2_flop_reset_fault,tests/cases/netlist_eco2_flop_reset_cut.json,$(NETLIST_OPTIONS))
	$(call expect_fault,check_power_down.py,eco2_clip_bit_lost_fault,tests/cases/netlist_eco2_clip_bit_lost.json,$(NETLIST_OPTIONS))
	$(call expect_fault,check_power_down.py,eco2_spare_known_fault,tests/cases/netlist_eco2_spare_known.json,$(NETLIST_OPTIONS))
endif
