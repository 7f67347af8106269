# expect: is on no edge
# Pin a moved from its edge into the core
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm a] getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set pin [lindex [[$block findBTerm a] getBPins] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 20000 10000 20100 10100
