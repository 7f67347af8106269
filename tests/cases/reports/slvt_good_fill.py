# expect: PASS slvt_share
# 30 of 100 cells are SLVT. The SLVT fill and taps would make it 65% if they were counted.
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells("INVx1_ASAP7_75t_L", 68)
block.cells("TIELOx1_ASAP7_75t_L", 2)
block.cells("BUFx2_ASAP7_75t_SL", 30)
block.cells("FILLER_ASAP7_75t_SL", 150)
block.cells("TAPCELL_ASAP7_75t_SL", 20)
block.write(output())
