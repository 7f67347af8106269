# expect: FAIL domains
# the clamps of tile 3 are put on VDD_PORT with the tiles
s/^create_power_domain PD_PORT -elements \$tiles$/create_power_domain PD_PORT -elements [concat $tiles u_clamp_3]/
