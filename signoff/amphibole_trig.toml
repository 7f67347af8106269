include = ["signoff/amphibole_trig.limits.toml", "signoff/amphibole_trig.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/amphibole_trig/1_synth.v"
odb = "build/amphibole_trig/9_final.odb"
gds = "build/amphibole_trig/9_final.gds"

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
lef = "build/port_tile/views/port_tile.lef"
gds = "build/port_tile/9_final.gds"
lib = { slow = "build/port_tile/views/port_tile_ss.lib", fast = "build/port_tile/views/port_tile_ff.lib", typical = "build/port_tile/views/port_tile_tt.lib" }

[[timing.port]]
name = ["clk_core", "clk_mgmt", "rst_core_n", "rst_mgmt_n", "pwr_off_req", "pwr_rail_good"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*"]
input_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 30]
load_ff = 4.0

[[timing.port]]
name = ["pwr_off_ack"]
load_ff = 4.0

[[timing.port]]
name = ["mac*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["trig_*"]
modes = ["scan_shift"]
output_ns = [0.0, 0.470]
load_ff = 10.0

[[timing.port]]
name = ["mgmt_*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage = "layout"
reason = "the flow swaps the top's flops for their scan twins after the floorplan and stitches its own four chains after placement; the tiles' chains pass through as the RTL wires them"
