# Self-contained constraints read alone, against their source
source $::env(FLOW_DIR)/common.tcl

read_db $::env(HANDOFF_DB)
read_libraries ss
read_sdc_checked $::env(HANDOFF_OUT)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_AS_CHECKED)

# The sign-off library would hide an arrival left unresolved
if {[info commands at_mean_arrival] ne ""} {
  error "the session has the sign-off library's at_mean_arrival, so the check would not show an arrival left unresolved"
}
set read [open $::env(HANDOFF_AS_READ)]
set checked [open $::env(HANDOFF_AS_CHECKED)]
set first [read $read]
set second [read $checked]
close $read
close $checked
if {$first ne $second} {
  error "$::env(HANDOFF_OUT) gives other constraints than its source: compare $::env(HANDOFF_AS_READ) with $::env(HANDOFF_AS_CHECKED)"
}
puts "$::env(HANDOFF_OUT): [llength [split $first \n]] lines of constraints as read, equal to its source's"
