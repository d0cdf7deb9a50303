# POWER DOMAINS
create_power_domain PD_AON -elements {.}
create_power_domain PD_ENG -elements {u_engine}

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_ENG
create_supply_port VSS

create_supply_net VDD -domain PD_AON
create_supply_net VDD_ENG -domain PD_ENG
create_supply_net VSS -domain PD_AON
create_supply_net VSS -domain PD_ENG -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_ENG -ports VDD_ENG
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_ENG -primary_power_net VDD_ENG -primary_ground_net VSS

# POWER STATES
# VDD_ENG is switched off the chip by the board regulator, so the block has no power switch.
add_port_state VDD -state {on 0.70}
add_port_state VDD_ENG -state {on 0.70} -state {off off}
add_port_state VSS -state {on 0.00}

create_pst a2a_pull_states -supplies {VDD VDD_ENG VSS}
add_pst_state engine_on -pst a2a_pull_states -state {on on on}
add_pst_state engine_off -pst a2a_pull_states -state {on off on}

# ISOLATION
# The clamps are in the RTL, so no isolation cell is to be inserted. Every output of u_engine passes an
# iso_clamp instance in PD_AON, one AND2x2 per bit, whose other input is its group's clamp enable. Every
# group's enable equals clamps_open: the clamp_open flop of u_aon_ctrl or one of its copies, cut at once by
# rst_n, or scan_mode in test. The group of the base table, register and status outputs is cut by its copy alone,
# at a clk edge. A closed clamp reads 0.
# The ends of the engine scan chains reach scan_out through an AND2x2 with scan_mode in PD_AON, which the
# scan stitching adds, so they read 0 whenever scan_mode is 0.
set_isolation iso_engine -domain PD_ENG -applies_to outputs -clamp_value 0 \
  -isolation_signal clamps_open -isolation_sense low -location parent
use_interface_cell engine_clamps -domain PD_ENG -strategy iso_engine -lib_cells {AND2x2_ASAP7_75t_R}

# No retention and no level shifters: both rails are at 0.7 V, and the engine is reset after every power-up.
