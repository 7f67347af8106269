# expect: FAIL utilization: {db}: no row lies in the spine between the stacks
from small_block import output
from top_floorplan import SPINE, HEIGHT, top_block

block = top_block(spine_rows=False)
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * SPINE * HEIGHT)
block.write(output())
