# expect: pass
# A buffer put between the flop and one block's input changes no source of
# the logic, since sources are traced through buffers
source $::env(FLOW_DIR)/amphibole_trig/chains.tcl
set block [ord::get_db_block]
set before [functional_sources]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] u_new_buffer]
set net [odb::dbNet_create $block n_new_buffer]
[$buffer findITerm A] connect [$block findNet q]
[$buffer findITerm Y] connect $net
set pin [[$block findInst u_block_0] findITerm A]
$pin disconnect
$pin connect $net
check_functional_sources $before
