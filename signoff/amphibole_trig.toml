include = "signoff/amphibole_trig.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/amphibole_trig/1_synth.v"
odb = "build/amphibole_trig/6_final.odb"
gds = "build/amphibole_trig/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amphibole_trig/func.sdc"]

[[mode]]
name = "port_off"
sdc = ["constraints/amphibole_trig/port_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/amphibole_trig/scan_shift.sdc"]

[[macro]]
name = "port_tile"
lef = "build/port_tile/port_tile.lef"
gds = "build/port_tile/6_final.gds"
lib = { slow = "build/port_tile/port_tile_SS.lib", fast = "build/port_tile/port_tile_FF.lib", typical = "build/port_tile/port_tile_TT.lib" }
