# expect: macros
# The kit's grid is one database unit, so the case coarsens it to 5 units first.
[ord::get_db_tech] setManufacturingGrid 5
place_test_blocks {2.16 2.7} {10.802 2.7}
check_macros
