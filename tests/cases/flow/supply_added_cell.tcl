# expect: supplies
# A cell added after the last global_connect keeps its supply pins unconnected
global_connect
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] u_added
check_supplies VDD VSS
