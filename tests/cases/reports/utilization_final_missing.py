# args: --start {db} {prefix}.9_final.odb
# expect: FAIL utilization: {prefix}.9_final.odb does not exist
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * 10.8 * 5.4)
block.write(output())
