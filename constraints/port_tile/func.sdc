# port tile, functional mode

set clk_core_period 941.0
set clk_core_setup_uncertainty 28.2
source [file join [file dirname [info script]] clocks.sdc]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Scan enable is low in functional operation, so shift paths are timed only in scan_shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
