# NETLIST SIMULATIONS of the ECO's layout
# They read the final netlist that is there and never start the layout
# stages, since other runs rebuild those files.
.PHONY: eco2-netlist-checks

eco2-netlist-checks: $(ECO_SRC)/applied
	$(ECO_MAKE) test-netlist-checks
