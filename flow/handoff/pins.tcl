# Pin order of a routed level, from its database
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Signal pins by edge, each edge in its own direction
set edges {left top right bottom}
set rows {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set shapes 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} {
        set edge left
        set position $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge right
        set position $y
      } elseif {[$box yMax] == [$die yMax]} {
        set edge top
        set position $x
      } elseif {[$box yMin] == [$die yMin]} {
        set edge bottom
        set position $x
      } else {
        error [format "pin %s at (%.3f, %.3f) is on no edge of the die" $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
      lappend rows [list [lsearch $edges $edge] $position $name [string tolower [$term getIoType]] $edge \
        [[$box getTechLayer] getName] $x $y]
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "pin $name has no shape"
  }
}
if {[llength $rows] == 0} {
  error "[$block getName] has no signal pins"
}
set rows [lsort -index 2 -dictionary $rows]
set rows [lsort -index 1 -integer $rows]
set rows [lsort -index 0 -integer $rows]

set counts {}
foreach edge $edges {
  lappend counts "$edge [llength [lsearch -all -index 4 $rows $edge]]"
}

set out [open $::env(HANDOFF_PINS) w]
puts $out "# Pin order of [$block getName], written by flow/handoff/pins.tcl from the routed database"
puts $out [format "# Die %.3f x %.3f um. Positions are pin centres in um from the lower left corner." \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts $out "# Signal pins: [join $counts {, }]. Supply pins are in the LEF abstract."
puts $out [format "%-6s %-5s %10s %10s %-6s %s" edge layer x y dir pin]
foreach row $rows {
  lassign $row rank position name direction edge layer x y
  puts $out [format "%-6s %-5s %10.3f %10.3f %-6s %s" $edge $layer [expr {$x / $dbu}] [expr {$y / $dbu}] $direction $name]
}
close $out
puts "pins of [$block getName]: [join $counts {, }]"
