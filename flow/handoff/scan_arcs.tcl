# Scan arcs of a top view
read_liberty $::env(HANDOFF_LIB)
set cells [get_lib_cells */*]
if {[llength $cells] != 1} {
  error "$::env(HANDOFF_LIB) holds [llength $cells] cells, not the top alone"
}
set cell [lindex $cells 0]

# arcs by endpoint and role
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  if {$from ne "NULL"} {
    dict lappend arcs [list [[$arc_set to] name] [$arc_set role]] [$from name]
  }
}

# Sign-off holds scan_en and scan_mode constant in every mode, so the chip
# times the scan ports through these arcs alone. Setup and hold may come from
# either clock, since chain 35 is on clk_mgmt.
set width $::env(HANDOFF_SCAN_WIDTH)
set required [list [list scan_en setup * "setup on scan_en"] [list scan_en hold * "hold on scan_en"]]
for {set bit 0} {$bit < $width} {incr bit} {
  set input "scan_in\[$bit\]"
  set output "scan_out\[$bit\]"
  lappend required [list $input setup * "setup on $input"] [list $input hold * "hold on $input"] \
    [list $output combinational scan_mode "scan_mode to $output"] [list $output "Reg Clk to Q" * "clock to $output"]
}

set missing {}
foreach entry $required {
  lassign $entry to role from label
  set found 0
  if {[dict exists $arcs [list $to $role]]} {
    foreach name [dict get $arcs [list $to $role]] {
      if {[string match $from $name]} {
        set found 1
      }
    }
  }
  if {!$found} {
    lappend missing $label
  }
}

foreach port [list "scan_in\[$width\]" "scan_out\[$width\]"] {
  if {[$cell find_liberty_port $port] ne "NULL"} {
    error "$::env(HANDOFF_LIB) has $port, beyond the $width scan bits that were given"
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] scan arcs missing from $::env(HANDOFF_LIB): [join [lrange $missing 0 9] {, }]"
}
puts "$::env(HANDOFF_LIB): setup and hold on scan_en and $width scan_in bits, scan_mode and a clock to $width scan_out bits"
