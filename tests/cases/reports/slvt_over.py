# expect: FAIL slvt_share: port_tile 40.0% (40 of 100) SLVT, over 35% of the cells
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells("INVx1_ASAP7_75t_L", 60)
block.cells("INVx1_ASAP7_75t_SL", 40)
block.write(output())
