# expect: FAIL upf
s/^map_isolation_cell /use_isolation_cell /
