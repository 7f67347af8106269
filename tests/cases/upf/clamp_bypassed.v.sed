# expect: FAIL isolation
# ev_valid of tile 3 drives the top's logic directly, beside its clamp's output
s/^    \.ev_valid(\\raw_ev_valid\[3\] ),$/    .ev_valid(\\ev_valid[3] ),/
