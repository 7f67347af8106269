# expect: instances without a model
# The tile's module under another name, so that the tile instances do not link
s/^module port_tile /module port_tile_old /
