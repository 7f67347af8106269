# expect: FAIL keepout
# a 12 um halo around one tile
set block [ord::get_db_block]
set halo [expr {12 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} break }
odb::dbBox_create $inst $halo $halo $halo $halo
