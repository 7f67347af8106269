# args: --start {db} --level-target amphibole_trig=64
# expect: FAIL utilization: amphibole_trig starts at 57.0%, not 64% +- 2 points
# The top's spine at the tile's 57% misses the top's own start.
from small_block import output
from top_floorplan import SPINE, HEIGHT, top_block

block = top_block()
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * SPINE * HEIGHT)
block.write(output())
