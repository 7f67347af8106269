# port tile, timing view for the top
#
# write_timing_model would count a driving cell on clk_core into every arc of the
# view (25 ps), so this variant of the implementation constraints sets none.
# scan_en stays free, so that the view keeps its scan arcs for the top's shift mode.
# Write one view per session, with one corner loaded.

set clk_core_period 941.0
set clk_core_setup_uncertainty 28.2
source [file join [file dirname [info script]] clocks.sdc]

source [file join [file dirname [info script]] ports.sdc]
