# DOMAINS
# Written against the hand-off netlist teignmouth_hdr.v, in which u_aon
# and u_core hold the cells on VDD_AON and VDD_HDR, buffers and clock
# cells that the layout added included.
create_power_domain PD_AON -include_scope
# Wrong element: the line buffer is no module instance in the hand-off
# netlist, whose u_core is flat.
create_power_domain PD_HDR -elements {u_core u_core/u_line_buffer}

# SUPPLIES
# Each supply enters by four tap pins of the abstract.
create_supply_port VDD_AON_0
create_supply_port VDD_AON_1
create_supply_port VDD_AON_2
create_supply_port VDD_AON_3
create_supply_port VDD_HDR_0
create_supply_port VDD_HDR_1
create_supply_port VDD_HDR_2
create_supply_port VDD_HDR_3
create_supply_port VSS_0
create_supply_port VSS_1
create_supply_port VSS_2
create_supply_port VSS_3

create_supply_net VDD_AON
create_supply_net VDD_HDR
create_supply_net VSS

connect_supply_net VDD_AON -ports {VDD_AON_0 VDD_AON_1 VDD_AON_2 VDD_AON_3}
connect_supply_net VDD_HDR -ports {VDD_HDR_0 VDD_HDR_1 VDD_HDR_2 VDD_HDR_3}
connect_supply_net VSS -ports {VSS_0 VSS_1 VSS_2 VSS_3}

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_HDR -primary_power_net VDD_HDR -primary_ground_net VSS

# POWER STATES
# VDD_HDR is cut by a load switch outside the block, so the block has no
# switch cell of its own.
add_port_state VDD_AON_0 -state {ON 1.2}
add_port_state VDD_AON_1 -state {ON 1.2}
add_port_state VDD_AON_2 -state {ON 1.2}
add_port_state VDD_AON_3 -state {ON 1.2}
add_port_state VDD_HDR_0 -state {ON 1.2} -state {OFF off}
add_port_state VDD_HDR_1 -state {ON 1.2} -state {OFF off}
add_port_state VDD_HDR_2 -state {ON 1.2} -state {OFF off}
add_port_state VDD_HDR_3 -state {ON 1.2} -state {OFF off}
add_port_state VSS_0 -state {ON 0.0}
add_port_state VSS_1 -state {ON 0.0}
add_port_state VSS_2 -state {ON 0.0}
add_port_state VSS_3 -state {ON 0.0}

create_pst teignmouth_hdr_pst -supplies {VDD_AON VDD_HDR VSS}
add_pst_state hdr_on -pst teignmouth_hdr_pst -state {ON ON ON}
add_pst_state hdr_off -pst teignmouth_hdr_pst -state {ON OFF ON}

# ISOLATION
# The isolation cells are already in the netlist, as ordinary AND gates
# on VDD_AON that hold their outputs at 0 while the enable is low:
# u_aon/u_out_clamp.g_bit[*].u_gate on every output of u_core, and
# u_aon/u_in_gate.g_bit[*].u_gate on every input of it but the clock,
# which u_aon/u_core_clock_gate.u_cell stops. No strategy may insert
# more, so both directions are declared without isolation.
set_isolation iso_hdr_outputs -domain PD_HDR -applies_to outputs -no_isolation
set_isolation iso_hdr_inputs -domain PD_HDR -applies_to inputs -no_isolation

# Both domains run at one voltage.
set_level_shifter no_shift -domain PD_HDR -rule both -no_shift
