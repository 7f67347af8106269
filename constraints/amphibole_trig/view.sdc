# amphibole_trig, timing view for the chip
#
# write_timing_model would count a driving cell on the clock inputs into every
# arc of the view, so this variant of the implementation constraints sets none.
# scan_en and scan_mode stay free, so that the view keeps the scan arcs for the
# chip's shift mode. Write one view per session, with one corner loaded.

set clk_core_period 941.0
set clk_core_setup_uncertainty 28.2
set clk_mgmt_period 3200.0
set clk_mgmt_setup_uncertainty 96.0
source [file join [file dirname [info script]] clocks.sdc]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# scan setup
# As in the implementation constraints: scan_en and scan_mode are static in
# functional operation and shift runs at 10 ns, so their setup at the
# functional clock is not part of the view. Hold stays in it.
set_false_path -setup -from [get_ports {scan_mode scan_en}]

# scan outputs
# Each scan output is ANDed with scan_mode and stays low outside scan mode, so
# its setup at the functional clock is not part of the view either.
set_false_path -setup -to [get_ports scan_out*]
