# expect: macros
place_test_blocks {2.16 2.7} {5.4 2.7}
check_macros
