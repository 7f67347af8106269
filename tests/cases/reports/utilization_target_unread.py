# args: --start {db} --level-target port_tile=high
# expect: FAIL utilization: --level-target port_tile=high is not LEVEL=PCT
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * 10.8 * 5.4)
block.write(output())
