# expect: FAIL pins
# mac_tlast moved from the outer edge to the inner one
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bpin [[$block findBTerm mac_tlast] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set y [$box yMin]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm mac_tlast]]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus PLACED
