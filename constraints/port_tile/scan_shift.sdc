# port tile, scan shift

set clk_core_period 10000.0
set clk_core_setup_uncertainty 300.0
source [file join [file dirname [info script]] clocks.sdc]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Scan enable is high throughout shift, so only the chains from scan_in to scan_out are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
