# expect: FAIL slvt_share: amphibole_trig 40.0% (4 of 10) SLVT
# Eight tiles counted as cells would bring the top's share down to 22%.
from small_block import SmallBlock, output

block = SmallBlock("amphibole_trig", 30.24, 10.8)
block.rows()
tile = block.own_master("port_tile", "BLOCK", 3.24, 2.16)
for index in range(8):
    block.macro(f"u_tile_{index}", tile, 3.24 * index, 0.0)
block.cells("INVx1_ASAP7_75t_L", 6)
block.cells("INVx1_ASAP7_75t_SL", 4)
block.write(output())
