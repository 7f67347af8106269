# args: {db} {prefix}.final.odb
# expect: FAIL slvt_share: {prefix}.final.odb does not exist
# The tile's database is there and passes, the top's final one is not.
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells("INVx1_ASAP7_75t_L", 10)
block.write(output())
