# expect: FAIL utilization
# extra cells fill a further tenth of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set master ""
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} { set master [$inst getMaster]; break }
}
if {$master eq ""} {
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { set master [$inst getMaster]; break }
    }
}
set area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(0.1 * [$core dx] * [$core dy] / $area) + 1}]
for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master "extra_$i"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
