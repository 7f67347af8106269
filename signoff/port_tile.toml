include = "signoff/port_tile.limits.toml"
design = "designs/port_tile.json"

[files]
synth = "build/port_tile/1_synth.v"
odb = "build/port_tile/9_final.odb"
gds = "build/port_tile/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_tile/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/port_tile/scan_shift.sdc"]

[[timing.port]]
name = ["clk_core"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["mac_in_frame"]
input_ns = [0.0, 0.16]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["mac_*"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "cfg_req_*"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ev_*", "cfg_rsp_*", "cfg_*configured"]
output_ns = [0.0, 0.15]
load_ff = 2.2

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 30]
load_ff = 2.2

[[allow]]
what = "unread_input"
names = ["mac_tuser[40]", "mac_tuser[41]", "mac_tuser[42]", "mac_tuser[43]", "mac_tuser[44]", "mac_tuser[45]", "mac_tuser[46]", "mac_tuser[47]"]
reason = "the specification uses tuser[39:0] only, the MAC's timestamp; bits 47 to 40 are the MAC's and carry nothing for the trigger"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after placement"

# Pin order for chip integration, written by make handoff
[[rebuilt]]
committed = "doc/handoff/port_tile.pins"
built = "build/handoff/pins/port_tile.pins"
