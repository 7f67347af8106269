# expect: FAIL isolation
# one clamp of tile 5 is enabled by scan_mode instead of clamp_n
/u_clamp_5\.gen_bit\[101\]\.u_and /,/);/s/\.B(clamp_n)/.B(scan_mode)/
