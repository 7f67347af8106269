# expect: FAIL macros
# a right-stack tile left unmirrored
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] > ([$die xMin] + [$die xMax]) / 2} break
}
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
