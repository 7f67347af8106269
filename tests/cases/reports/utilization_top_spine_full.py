# args: --start {db} --level-target amphibole_trig=64
# expect: FAIL utilization: amphibole_trig starts at 70.0%, not 64% +- 2 points
# The same cells over the rows of the spine and the buffer columns would read 57%.
from small_block import output
from top_floorplan import SPINE, HEIGHT, top_block

block = top_block()
block.cells_for("BUFx2_ASAP7_75t_L", 0.70 * SPINE * HEIGHT)
block.write(output())
