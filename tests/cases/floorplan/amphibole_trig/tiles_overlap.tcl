# expect: FAIL overlap
# two tiles of the left stack put on top of each other
set block [ord::get_db_block]
set die [$block getDieArea]
set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < ([$die xMin] + [$die xMax]) / 2} { lappend left $inst }
}
lassign $left first second
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
