# expect: PASS utilization: start within 57% +- 2 points
# The top's cells fill its spine at 57%, which is only 25% of the core minus the tiles.
from small_block import output
from top_floorplan import SPINE, HEIGHT, top_block

block = top_block()
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * SPINE * HEIGHT)
block.write(output())
