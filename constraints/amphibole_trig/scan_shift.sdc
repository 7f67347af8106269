# amphibole_trig, scan shift

set clk_core_period 10000.0
set clk_core_setup_uncertainty 300.0
set clk_mgmt_period 10000.0
set clk_mgmt_setup_uncertainty 300.0
source [file join [file dirname [info script]] clocks.sdc]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Shift holds scan_en high, and scan_mode high opens the tile clock gates and
# clamps and releases the tile resets, so the chains run through the tiles.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
