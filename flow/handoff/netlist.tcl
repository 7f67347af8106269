# Netlist of a routed level with its supply connections
read_db $::env(HANDOFF_DB)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
