# expect: FAIL pins
# mac0_tlast moved down its edge to beside u_tile_1
set block [ord::get_db_block]
set below [[$block findInst u_tile_1] getBBox]
foreach bpin [[$block findBTerm mac0_tlast] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [$box xMin]
    }
    odb::dbBPin_destroy $bpin
}
set y [expr {([$below yMin] + [$below yMax]) / 2}]
set bpin [odb::dbBPin_create [$block findBTerm mac0_tlast]]
odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
$bpin setPlacementStatus PLACED
