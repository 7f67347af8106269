# expect: sdc
read_sdc_checked $case_dir/missing_port.sdc
