# expect: constrained
read_sdc_checked $case_dir/no_output_delay.sdc
check_constrained
