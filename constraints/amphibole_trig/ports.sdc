# amphibole_trig pin budgets, from the mean clock arrival at the top's own registers

# loads
set_load 10.0 [get_ports trig_*]
set_load 4.0 [get_ports {mgmt_req_tready mgmt_rsp_tvalid mgmt_rsp_tdata* mgmt_rsp_tlast}]
# No load is given for pwr_off_ack and the scan outputs, so they get the management streams' 4 fF.
set_load 4.0 [get_ports {pwr_off_ack scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set mgmt_outside [at_mean_arrival clk_mgmt]

# MAC receive streams
set_input_delay {*}$core_outside -max 376.0 [get_ports mac*]
set_input_delay {*}$core_outside -min 0.0 [get_ports mac*]

# trigger
set_output_delay {*}$core_outside -max 470.0 [get_ports trig_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports trig_*]

# management streams
set mgmt_inputs [get_ports {mgmt_req_tvalid mgmt_req_tdata* mgmt_req_tlast mgmt_rsp_tready}]
set mgmt_outputs [get_ports {mgmt_req_tready mgmt_rsp_tvalid mgmt_rsp_tdata* mgmt_rsp_tlast}]
set_input_delay {*}$mgmt_outside -max 1600.0 $mgmt_inputs
set_input_delay {*}$mgmt_outside -min 0.0 $mgmt_inputs
set_output_delay {*}$mgmt_outside -max 1600.0 $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0.0 $mgmt_outputs

# scan
# Chains 0 to 34 shift on clk_core (the tiles' 32 and three of the top's) and chain 35 on clk_mgmt.
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_scan_delay [expr {0.3 * $clk_core_period}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set mgmt_scan_delay [expr {0.3 * $clk_mgmt_period}]
set_input_delay {*}$mgmt_outside -max $mgmt_scan_delay [get_ports {scan_in[35]}]
set_input_delay {*}$mgmt_outside -min 0.0 [get_ports {scan_in[35]}]
set_output_delay {*}$mgmt_outside -max $mgmt_scan_delay [get_ports {scan_out[35]}]
set_output_delay {*}$mgmt_outside -min 0.0 [get_ports {scan_out[35]}]
