# expect: pass
# The scan ports with the top's budgets and no exception
create_clock -name clk_core -period 941.0 [get_ports clk_core]

set scan_delay [expr {0.3 * 941.0}]
set_input_delay -clock clk_core -max $scan_delay [get_ports {d scan_en scan_mode scan_in*}]
set_input_delay -clock clk_core -min 0.0 [get_ports {d scan_en scan_mode scan_in*}]
set_output_delay -clock clk_core -max $scan_delay [get_ports scan_out*]
set_output_delay -clock clk_core -min 0.0 [get_ports scan_out*]
set_load 4.0 [get_ports scan_out*]
