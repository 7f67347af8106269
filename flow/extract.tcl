# Extraction of a routed database into EXTRACT_SPEF, in a session that writes
# no database, since extraction drops the router's patches from the wires
source $::env(FLOW_DIR)/common.tcl

read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
