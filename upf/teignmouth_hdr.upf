# DOMAINS
create_power_domain PD_AON -include_scope
create_power_domain PD_HDR -elements {u_core}

# SUPPLIES
create_supply_port VDD_AON
create_supply_port VDD_HDR
create_supply_port VSS

create_supply_net VDD_AON -domain PD_AON
create_supply_net VDD_HDR -domain PD_HDR
create_supply_net VSS -domain PD_AON
create_supply_net VSS -domain PD_HDR -reuse

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_HDR -ports VDD_HDR
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_HDR -primary_power_net VDD_HDR -primary_ground_net VSS

# POWER STATES
# VDD_HDR is cut by a load switch outside the block, so the block has no
# switch cell of its own.
add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_HDR -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {ON 0.0}

create_pst teignmouth_hdr_pst -supplies {VDD_AON VDD_HDR VSS}
add_pst_state hdr_on -pst teignmouth_hdr_pst -state {ON ON ON}
add_pst_state hdr_off -pst teignmouth_hdr_pst -state {ON OFF ON}

# ISOLATION
# The clamps are ordinary AND gates written in the RTL (u_aon.u_out_clamp)
# and placed in the always-on strip. Each holds its output at 0 while
# isolation is on. Both domains run at one voltage, so no level shifter.
set_isolation iso_hdr_outputs -domain PD_HDR \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_power_net VDD_AON \
    -isolation_ground_net VSS \
    -isolation_signal u_aon/output_clamp_enable \
    -isolation_sense low \
    -location parent

# The input gates (u_aon.u_in_gate) hold every always-on signal into the
# switched domain at 0 while its rail may be off, so that no antenna diode
# inside the switched region conducts from a high always-on net into the
# unpowered rail.
set_isolation iso_hdr_inputs -domain PD_HDR \
    -applies_to inputs \
    -clamp_value 0 \
    -isolation_power_net VDD_AON \
    -isolation_ground_net VSS \
    -isolation_signal u_aon/input_gate_enable \
    -isolation_sense low \
    -location parent

set_level_shifter no_shift -domain PD_HDR -rule both -no_shift
