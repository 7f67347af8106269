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

# scan setup
# scan_mode is static in every mode (held by case analysis in the sign-off
# modes), so its paths are not timed for setup at the functional clock here.
# scan_en's input delay is referenced to clk_core, and its paths to the
# clk_mgmt registers then fall under the crossings' max delay, which is meant
# for register to register crossings and misses by about 470 ps once the tree
# exists. Shift timing of both domains is signed off in scan_shift, where both
# clocks run at 10 ns from one source. Hold stays timed on both.
set_false_path -setup -from [get_ports scan_mode]
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_mgmt]
