# amphibole_trig, functional mode

set clk_core_period 941.0
set clk_core_setup_uncertainty 28.2
set clk_mgmt_period 3200.0
set clk_mgmt_setup_uncertainty 96.0
source [file join [file dirname [info script]] clocks.sdc]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Scan is off in functional operation. scan_mode low also leaves the clamps, tile
# resets and tile clock gates to the power controller.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
