# expect: FAIL utilization: port_tile starts at 59.5%
# Just outside the band, with taps that would not change the result either way.
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells_for("BUFx2_ASAP7_75t_L", 0.595 * 10.8 * 5.4)
block.cells("TAPCELL_ASAP7_75t_L", 40)
block.write(output())
