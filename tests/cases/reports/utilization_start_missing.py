# args: --start {db} {prefix}.top.odb
# expect: FAIL utilization: no start database is given for the level of {prefix}.top.odb
# A later database of the top given with only the tile's start.
from small_block import SmallBlock, output
from top_floorplan import SPINE, HEIGHT, top_block

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * 10.8 * 5.4)
block.write(output())

top = top_block()
top.cells_for("BUFx2_ASAP7_75t_L", 0.57 * SPINE * HEIGHT)
top.write(output(".top"))
