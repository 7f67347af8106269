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
# scan_mode and scan_en are static in the functional modes (held by case
# analysis in sign-off), and shift runs at 10 ns, which sign-off times in
# scan_shift. At the functional clock their setup only sends repair after
# 4,700 scan enables and the tiles' scan_en pins, and scan_en into clk_mgmt
# fell under the crossings' max delay (-470 ps once the tree existed, run r9),
# so neither is timed for setup here. Hold stays timed on both.
set_false_path -setup -from [get_ports {scan_mode scan_en}]

# scan outputs
# Each scan output is ANDed with scan_mode, so it stays low outside scan mode
# (the top bench checks this at every clk_core edge), and it shifts at 10 ns,
# which sign-off times in scan_shift. With scan_mode free here, the paths from
# the clamps' enable through those gates were timed at the functional clock
# (-96.8 ps at the final stage of run r15) and drew repair, so their setup is
# not timed here.
set_false_path -setup -to [get_ports scan_out*]
