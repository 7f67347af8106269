# expect: supplies
global_connect
set block [ord::get_db_block]
set other [odb::dbNet_create $block VDD_PORT]
$other setSpecial
$other setSigType POWER
[[$block findInst u_buf] findITerm VDD] connect $other
check_supplies VDD VSS
