# amphibole_trig power intent: top on VDD, port tiles on the switched VDD_PORT

upf_version 2.0
set_design_top amphibole_trig

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_PORT -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_PORT
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_PORT -ports VDD_PORT
connect_supply_net VSS -ports VSS

# power domains
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

create_power_domain PD_TOP -include_scope
create_power_domain PD_PORT -elements $tiles

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_PORT -primary_power_net VDD_PORT -primary_ground_net VSS

# tile supply pins
foreach tile $tiles {
  connect_supply_net VDD_PORT -ports $tile/VDD_PORT
  connect_supply_net VSS -ports $tile/VSS
}

# power states
# Both rails run at the same voltage, from 0.63 V at SS to 0.77 V at FF.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_PORT -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst amphibole_pst -supplies {VDD VDD_PORT VSS}
add_pst_state ALL_ON -pst amphibole_pst -state {ON ON GND}
add_pst_state PORT_OFF -pst amphibole_pst -state {ON OFF GND}

# isolation of tile outputs
# The clamps already exist in the RTL as u_clamp_<t> (one AND2 per tile output,
# clamp_n low clamps), so the strategy names them with -instance and no cell is
# inserted. The list follows the bit order of the concatenation that feeds each
# u_clamp_<t>, from bit 0 upwards, at PATTERNS = 8.
set tile_outputs {
  scan_out 4
  cfg_configured 1
  cfg_rsp_error 1
  cfg_rsp_rdata 32
  cfg_rsp_valid 1
  ev_flow 4
  ev_timestamp 40
  ev_bitmap 18
  ev_valid 1
}
set clamp_cells {}
foreach tile $tiles {
  set clamp [string map {u_tile_ u_clamp_} $tile]
  set bit 0
  foreach {port width} $tile_outputs {
    for {set index 0} {$index < $width} {incr index} {
      set pin [expr {$width == 1 ? $port : "$port\[$index\]"}]
      lappend clamp_cells [list "$clamp/gen_bit\[$bit\]/u_and" $tile/$pin]
      incr bit
    }
  }
}

set_isolation iso_tile_outputs -domain PD_PORT \
  -applies_to outputs \
  -location parent \
  -clamp_value 0 \
  -isolation_power_net VDD \
  -isolation_ground_net VSS \
  -isolation_signal clamp_n \
  -isolation_sense low \
  -instance $clamp_cells

map_isolation_cell iso_tile_outputs -domain PD_PORT -lib_cells {AND2x2_ASAP7_75t_L}

# level shifters
# VDD and VDD_PORT are at the same voltage.
set_level_shifter no_shift_port -domain PD_PORT -applies_to both -no_shift
