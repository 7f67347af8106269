# expect: macros
place_test_blocks {2.16 2.7} {10.8 2.7}
[[ord::get_db_block] findInst u_block_1] setPlacementStatus PLACED
check_macros
