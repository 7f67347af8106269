# expect: FAIL slvt_share: {db} has no cells to count
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells("FILLER_ASAP7_75t_L", 100)
block.cells("TAPCELL_ASAP7_75t_L", 10)
block.write(output())
