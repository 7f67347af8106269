# expect: FAIL isolation
# a cell of the top reads ev_valid of tile 6 ahead of its clamp
s/^    \.A(\\ev_valid\[6\] ),$/    .A(\\raw_ev_valid[6] ),/
