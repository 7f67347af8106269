# expect: FAIL utilization: {db}: the macros do not form two stacks
from small_block import output
from top_floorplan import SPINE, HEIGHT, top_block

block = top_block(stacks=1)
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * SPINE * HEIGHT)
block.write(output())
