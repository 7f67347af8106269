# expect: FAIL utilization
# extra cells fill a further tenth of the spine
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set area [expr {double([$master getWidth]) * [$master getHeight]}]
set spine_area 0.0
set spot ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $middle && [$box xMax] > $middle} {
        set spine_area [expr {$spine_area + double([$box dx]) * [$box dy]}]
        set spot [list [expr {$middle - [$master getWidth]}] [$box yMin]]
    }
}
set count [expr {int(0.1 * $spine_area / $area) + 1}]
for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master "extra_$i"]
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
}
