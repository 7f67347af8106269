include = ["signoff/amphibole_trig.limits.toml", "signoff/amphibole_trig.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/amphibole_trig/1_synth.v"
odb = "build/amphibole_trig/10_eco.odb"
gds = "build/amphibole_trig/10_eco.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["pwr_off_req", "pwr_rail_good"]
to = ["u_power.u_input_sync.stage"]
reason = "the power controller's request and rail good are asynchronous inputs, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["link_ack", "link_request", "u_request_fifo.read_index[2]", "u_request_fifo.read_pointer", "u_request_fifo.u_write_pointer_sync.data_in", "u_response_fifo.read_index[2]", "u_response_fifo.read_pointer", "u_response_fifo.u_write_pointer_sync.data_in"]
reason = "the reset handshake between the clocks and the Gray pointers of the two FIFOs, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_mgmt_n"]
to = ["u_mgmt_reset_sync.stage"]
reason = "the asynchronous management reset reaches only its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_mgmt_sync.stage", "u_core_reset_sync.stage"]
reason = "the asynchronous core reset reaches only its synchronizers, one in each clock"

[[crossing]]
scheme = "qualified"
from = ["u_response_fifo.words"]
to = ["mgmt_rsp_tdata"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.words"]
to = ["cfg_req_addr", "cfg_req_wdata", "cfg_req_write", "response_word", "u_router.target_tile"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[allow]]
what = "unread_input"
names = ["mgmt_req_tdata[40]", "mgmt_req_tdata[41]", "mgmt_req_tdata[42]", "mgmt_req_tdata[43]", "mgmt_req_tdata[44]", "mgmt_req_tdata[45]", "mgmt_req_tdata[46]", "mgmt_req_tdata[47]", "mgmt_req_tdata[48]", "mgmt_req_tdata[49]", "mgmt_req_tdata[50]", "mgmt_req_tdata[51]", "mgmt_req_tlast"]
reason = "request bits 51 to 40 are reserved and ignored, and tlast is ignored since every beat is a request of its own (specification, Management requests and responses)"

[[allow]]
what = "constant_output"
names = ["mgmt_rsp_tdata[41]", "mgmt_rsp_tdata[42]", "mgmt_rsp_tdata[43]", "mgmt_rsp_tdata[44]", "mgmt_rsp_tdata[45]", "mgmt_rsp_tdata[46]", "mgmt_rsp_tdata[47]", "mgmt_rsp_tdata[51]", "mgmt_rsp_tlast"]
reason = "response bits 47 to 41 are reserved as 0, STATUS (bits 51 to 48) takes only the codes 0 to 4, so bit 51 is always 0, and every response beat has tlast set (specification, Management requests and responses)"

# Pin order, bump map and contents of the hand-off, written by make handoff
[[rebuilt]]
committed = "doc/handoff/amphibole_trig.pins"
built = "build/handoff/pins/amphibole_trig.pins"

[[rebuilt]]
committed = "doc/handoff/amphibole_trig.bumps"
built = "build/handoff/bumps/amphibole_trig.bumps"

[[rebuilt]]
committed = "doc/handoff/contents.txt"
built = "build/handoff/contents.txt"
