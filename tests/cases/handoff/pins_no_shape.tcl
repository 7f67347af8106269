# expect: has no shape
# Pin y without a placed shape
set block [ord::get_db_block]
odb::dbBPin_destroy [lindex [[$block findBTerm y] getBPins] 0]
