# Netlist simulations that sign-off does not make: scan shift through every
# chain, the four-state reset, power-down with the rail off, and the memory
# test. Each runs on the latest netlist that the flow has written and never
# starts the flow itself.

NETLIST_SIMS_DIR := $(BUILD_DIR)/netlist_sims

.PHONY: check-scan check-reset-x check-power-down check-bist-netlist netlist-checks test-netlist-checks

check-scan:
	python3 scripts/check_scan.py $(BUILD_DIR) $(NETLIST_SIMS_DIR)/scan

check-reset-x:
	python3 scripts/check_reset_x.py $(BUILD_DIR) $(NETLIST_SIMS_DIR)/reset_x

check-power-down:
	python3 scripts/check_power_down.py $(BUILD_DIR) $(NETLIST_SIMS_DIR)/power_down

check-bist-netlist:
	python3 scripts/check_bist_netlist.py $(BUILD_DIR) $(NETLIST_SIMS_DIR)/bist

netlist-checks: check-scan check-reset-x check-power-down check-bist-netlist

# Each check must also fail on its bad input. Exit status 1 is a fault
# found; 2 means the check could not run, which fails this target too.
# $(1): script, $(2): run folder, $(3): fault case
define expect_fault
	@mkdir -p $(NETLIST_SIMS_DIR)
	@python3 scripts/$(1) $(BUILD_DIR) $(NETLIST_SIMS_DIR)/$(2) --fault $(3) > $(NETLIST_SIMS_DIR)/$(2).log 2>&1; \
	    status=$$?; grep -E '^[a-z_]+: (fault|FAIL)' $(NETLIST_SIMS_DIR)/$(2).log | head -4; \
	    if [ $$status -eq 1 ]; then echo "$(2): bad input failed the check as it must"; \
	    else echo "$(2): exit $$status on a bad input that must fail the check"; exit 1; fi
endef

test-netlist-checks: netlist-checks
	$(call expect_fault,check_scan.py,scan_fault,tests/cases/netlist_scan_break.json)
	$(call expect_fault,check_scan.py,scan_skip_fault,tests/cases/netlist_scan_skip.json)
	$(call expect_fault,check_reset_x.py,reset_x_fault,tests/cases/netlist_reset_cut.json)
	$(call expect_fault,check_power_down.py,power_down_fault,tests/cases/netlist_clamp_bypass.json)
	$(call expect_fault,check_power_down.py,spare_reset_fault,tests/cases/netlist_spare_reset_always_on.json)
	$(call expect_fault,check_bist_netlist.py,bist_fault,tests/cases/sram_stuck_bit.json)
