# expect: pass
read_sdc_checked $case_dir/good.sdc
check_constrained
place_test_blocks {2.16 2.7} {10.8 2.7}
check_macros
global_connect
check_supplies VDD VSS
