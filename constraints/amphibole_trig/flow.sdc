# amphibole_trig, implementation
#
# scan_en and scan_mode are left free here, unlike in the sign-off modes, so that
# placement, clock tree and repair see the functional and the shift paths at once
# and fix hold on both.

set clk_core_period 941.0
set clk_core_setup_uncertainty 28.2
set clk_mgmt_period 3200.0
set clk_mgmt_setup_uncertainty 96.0
source [file join [file dirname [info script]] clocks.sdc]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
