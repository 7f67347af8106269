# expect: FAIL slvt_share: cannot tell the threshold voltage of INVx1_case
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.own_master("INVx1_case", "CORE", 0.162, 0.27)
block.cells("INVx1_ASAP7_75t_L", 10)
block.cells("INVx1_case", 1)
block.write(output())
