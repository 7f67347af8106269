# expect: FAIL utilization: _1_ in {db} (PAD_case) has the class PAD
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.own_master("PAD_case", "PAD", 0.162, 0.27)
block.cells("PAD_case", 1)
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * 10.8 * 5.4)
block.write(output())
