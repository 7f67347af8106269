# expect: loaded drivers without parasitics
# The clock input's net left out of the tile's SPEF
/^\*NAME_MAP/ { in_map = 1 }
in_map && $2 == "clk_core" { dropped = $1 }
/^\*D_NET / { in_map = 0; skip = ($2 == dropped || $2 == "clk_core") }
!skip { print }
/^\*END/ { skip = 0 }
