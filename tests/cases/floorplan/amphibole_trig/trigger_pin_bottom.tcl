# expect: FAIL pins
# trig_valid moved from the top edge to the bottom one
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bpin [[$block findBTerm trig_valid] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [$box xMin]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm trig_valid]]
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
$bpin setPlacementStatus PLACED
