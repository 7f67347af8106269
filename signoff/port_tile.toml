include = "signoff/port_tile.limits.toml"
design = "designs/port_tile.json"

[files]
synth = "build/port_tile/1_synth.v"
odb = "build/port_tile/6_final.odb"
gds = "build/port_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_tile/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/port_tile/scan_shift.sdc"]
