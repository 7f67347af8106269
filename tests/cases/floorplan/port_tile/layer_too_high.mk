# expect: FAIL layers
# signals allowed up to M7 in the tile
export SIGNAL_LAYERS := M2-M7
