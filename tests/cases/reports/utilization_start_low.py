# expect: FAIL utilization: port_tile starts at 45.0%
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells_for("BUFx2_ASAP7_75t_L", 0.45 * 10.8 * 5.4)
block.write(output())
