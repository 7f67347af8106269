# Netlist of a placed database, for flat timing before routing
read_db $::env(FLAT_DB)
write_verilog $::env(FLAT_NETLIST)
