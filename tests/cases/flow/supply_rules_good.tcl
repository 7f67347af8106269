# expect: pass
# A cell added after the power grid, as an ECO adds it, is connected by the rules
global_connect
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] u_added
global_connect
check_supplies VDD VSS
check_supply_rules {{VDD .* ^VDD$ -power} {VSS .* ^VSS$ -ground}}
