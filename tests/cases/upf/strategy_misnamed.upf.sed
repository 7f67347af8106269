# expect: FAIL strategies
s/^map_isolation_cell iso_tile_outputs /map_isolation_cell iso_tile_output /
