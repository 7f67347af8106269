# port tile, implementation
#
# scan_en is left free here, unlike in the sign-off modes, so that placement,
# clock tree and repair see the functional and the shift paths at once and fix
# hold on both. Shift is then timed at the functional clock, which is stricter.

set clk_core_period 941.0
set clk_core_setup_uncertainty 28.2
source [file join [file dirname [info script]] clocks.sdc]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] ports.sdc]
