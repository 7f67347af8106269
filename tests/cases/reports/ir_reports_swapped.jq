# edits: port_tile
# expect: is the report of 'amphibole_trig', not of port_tile
# The top's report given where the tile's belongs.
.name = "amphibole_trig" | .top = "amphibole_trig"
