# expect: chains
# A chain order that moves a pin of the logic (as r25's did): the inverter's
# input leaves the port for the flop's output, and the tree stage's check of
# the logic's sources must fail
source $::env(FLOW_DIR)/amphibole_trig/chains.tcl
set block [ord::get_db_block]
set before [functional_sources]
set pin [[$block findInst u_inv] findITerm A]
$pin disconnect
$pin connect [$block findNet q]
check_functional_sources $before
