# port_tile power intent: the whole tile on VDD_PORT

upf_version 2.0
set_design_top port_tile

# supply ports and nets
create_supply_port VDD_PORT -direction in
create_supply_port VSS -direction in

create_supply_net VDD_PORT
create_supply_net VSS

connect_supply_net VDD_PORT -ports VDD_PORT
connect_supply_net VSS -ports VSS

# power domain
create_power_domain PD_PORT -include_scope
set_domain_supply_net PD_PORT -primary_power_net VDD_PORT -primary_ground_net VSS

# power states
# The tile keeps no state through OFF and needs no isolation of its own, because the
# top clamps its outputs.
add_port_state VDD_PORT -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst port_tile_pst -supplies {VDD_PORT VSS}
add_pst_state ON -pst port_tile_pst -state {ON GND}
add_pst_state OFF -pst port_tile_pst -state {OFF GND}
