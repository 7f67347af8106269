# expect: supplies
global_connect
[[[ord::get_db_block] findInst u_inv] findITerm VSS] disconnect
check_supplies VDD VSS
