# port tile boundary budgets
#
# Budgets count from the mean clock arrival at the tile's own registers. The top
# balances its tree against the tile's timing view, and may leave a port register
# up to 30 ps off its mean, so each budget below carries 30 ps of balance.

set tile_outputs [get_ports {ev_valid ev_bitmap* ev_timestamp* ev_flow* cfg_rsp_* cfg_*configured}]

# loads
# A tile output drives one clamp gate input (0.45 fF) over at most 10 um of channel (1.7 fF).
set_load 2.2 $tile_outputs
set_load 2.2 [get_ports {scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# MAC receive stream
# The top's pin budget is 376 ps. The stream then passes one port buffer in the
# top's outer column and up to 20 um of wire to the tile pin. A BUFx2 driving
# 4 fF takes 42 ps at SS with the late derate (36 ps at 2.3 fF), so
# 376 + 42 + 30 = 448, rounded up to 450 ps.
set mac_inputs [get_ports {mac_tvalid mac_tdata* mac_tkeep* mac_tlast mac_tuser*}]
set_input_delay {*}$outside -max 450.0 $mac_inputs
set_input_delay {*}$outside -min 0.0 $mac_inputs

# in-frame flag
# mac_in_frame leaves an SDFH register in the top's outer column beside the tile:
# 86 ps clock to output at SS, one buffer and under 10 um of wire (36 ps) and the
# balance make 152 ps, so 160.
set_input_delay {*}$outside -max 160.0 [get_ports mac_in_frame]
set_input_delay {*}$outside -min 0.0 [get_ports mac_in_frame]

# configuration and reset
# One set of registers in the spine drives all eight tiles, and rst_n also passes
# the scan_mode override gate. Up to 100 um of spine wire with its buffers (90 ps)
# after the 86 ps clock to output, and the balance, make 206 ps, so 250.
set register_inputs [get_ports {rst_n cfg_req_valid cfg_req_write cfg_req_addr* cfg_req_wdata*}]
set_input_delay {*}$outside -max 250.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs

# events, responses and status
# The top keeps 150 ps after a tile output for the clamp gate (25 ps), channel
# wire and one buffer (40 ps), SDFH setup (26 ps), the balance and some margin.
set_output_delay {*}$outside -max 150.0 $tile_outputs
set_output_delay {*}$outside -min 0.0 $tile_outputs

# scan
set scan_port_delay [expr {0.3 * $clk_core_period}]
set_input_delay {*}$outside -max $scan_port_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_port_delay [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]
