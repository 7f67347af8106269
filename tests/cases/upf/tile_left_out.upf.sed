# expect: FAIL domains
# u_tile_7 is left out of PD_PORT and falls into PD_TOP
s/^create_power_domain PD_PORT -elements \$tiles$/create_power_domain PD_PORT -elements [lrange $tiles 0 6]/
