# expect: FAIL channel
# the top tile of the left stack moved 12 um further up, and the die with it
set block [ord::get_db_block]
set die [$block getDieArea]
set shift [expr {12 * [$block getDbUnitsPerMicron]}]
set highest ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] xMin] > ([$die xMin] + [$die xMax]) / 2} continue
    if {$highest eq "" || [[$inst getBBox] yMin] > [[$highest getBBox] yMin]} { set highest $inst }
}
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $shift}]
$block setDieArea $taller
$highest setPlacementStatus PLACED
lassign [$highest getLocation] x y
$highest setLocation $x [expr {$y + $shift}]
$highest setPlacementStatus FIRM
