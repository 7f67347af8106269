# expect: macros
place_test_blocks {0.0 2.7} {10.8 2.7}
check_macros
