# expect: FAIL slvt_share: port_tile 36.0% (36 of 100) SLVT
# LVT fill and taps would bring the share down to 8% if they were counted.
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells("DFFHQNx1_ASAP7_75t_L", 64)
block.cells("DFFHQNx1_ASAP7_75t_SL", 36)
block.cells("FILLERxp5_ASAP7_75t_L", 300)
block.cells("TAPCELL_ASAP7_75t_L", 40)
block.write(output())
