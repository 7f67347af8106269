# expect: PASS slvt_share
# Ties are netlist cells and count: 5 of 21 cells are SLVT, but 5 of 11 without the ties.
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells("TIEHIx1_ASAP7_75t_L", 4)
block.cells("TIELOx1_ASAP7_75t_L", 6)
block.cells("INVx1_ASAP7_75t_L", 6)
block.cells("INVx1_ASAP7_75t_SL", 5)
block.write(output())
