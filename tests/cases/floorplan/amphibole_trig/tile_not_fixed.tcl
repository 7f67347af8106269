# expect: FAIL macros
# one tile left movable
set block [ord::get_db_block]
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} break }
$inst setPlacementStatus PLACED
