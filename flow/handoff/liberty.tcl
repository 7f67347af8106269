# Liberty view of a routed level at one corner
source $::env(FLOW_DIR)/common.tcl

# One corner a session, since with several loaded every view takes the slow
# corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
read_libraries $corner

# The view's port budgets count from the mean clock arrival on the built tree
set ::clock_tree_built 1
read_sdc_checked $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model would count a driver on the inputs into every arc, so
# none may be set by the constraints or by any file that they source
write_sdc -no_timestamp $::env(HANDOFF_AS_READ)
set file [open $::env(HANDOFF_AS_READ)]
set drivers [regexp -all -line {^set_(driving_cell|drive) } [read $file]]
close $file
if {$drivers > 0} {
  error "$::env(HANDOFF_SDC) sets $drivers driving cells or drives, which the view would count into its arcs"
}

# A loaded net without parasitics would be timed as ideal. Drivers of nets
# without loads (unread inputs, spare outputs) have no wire to extract.
set text ""
tee -variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "unparsed parasitic annotation report"
}
set loaded {}
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set port [get_ports -quiet [get_full_name $net]]
  if {[llength $loads] > 0 || ($port ne "" && [get_property $port direction] eq "output")} {
    lappend loaded $name
  }
}
puts "parasitics: $unannotated drivers unannotated, [llength $loaded] of them loaded"
if {[llength $loaded] > 0} {
  error "[llength $loaded] loaded drivers without parasitics from $::env(HANDOFF_SPEF): [lrange $loaded 0 9]"
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
