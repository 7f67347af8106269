# Tile grid on VDD_PORT and VSS: rails on M1 and M2, M5 straps across the
# strip and M6 straps along it, and M7 straps across it as the tile's pins

set_voltage_domain -name Core -power VDD_PORT -ground VSS
define_pdn_grid -name tile -voltage_domains Core -pins M7

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# M5 is wide rather than dense, since every M5 strap brings a via stack from
# M2 with its M4 landing on each rail, and M6 takes the rest of the drop on the
# least used horizontal layer
add_pdn_stripe -grid tile -layer M5 -width $::env(TILE_M5_WIDTH) -spacing 0.072 -pitch $::env(TILE_M5_PITCH) -offset $::env(TILE_M5_OFFSET)
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TILE_M6_PITCH) -offset $::env(TILE_M6_OFFSET)
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.416 -pitch $::env(TILE_M7_PITCH) -offset $::env(TILE_M7_OFFSET) \
  -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# V6 cuts at the default pitch break the deck's V6 spacing
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
