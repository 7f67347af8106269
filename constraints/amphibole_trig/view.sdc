# amphibole_trig, timing view for the chip
#
# write_timing_model would count a driving cell on the clock inputs into every
# arc of the view, so this variant of the implementation constraints sets none.
# scan_en, scan_mode and the scan outputs carry no exception here, since
# write_timing_model drops every arc under a false path and the chip times
# its shift mode with these arcs. Write one view per session, with one corner
# loaded.

set clk_core_period 941.0
set clk_core_setup_uncertainty 28.2
set clk_mgmt_period 3200.0
set clk_mgmt_setup_uncertainty 96.0
source [file join [file dirname [info script]] clocks.sdc]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
