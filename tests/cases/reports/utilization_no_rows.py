# expect: FAIL utilization: {db} has no rows
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * 10.8 * 5.4)
block.write(output())
