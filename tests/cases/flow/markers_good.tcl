# expect: pass
# A report of two markers in the router's format: three nets, one of them a
# rail, and a name with escaped brackets kept as the report writes it
lassign [marker_nets $case_dir/markers_good.rpt] markers names
if {$markers != 2 || [llength $names] != 3 || [lindex $names 2] ne {u_a.gen\[4\].q}} {
  error "marker_nets read $markers markers on $names"
}
