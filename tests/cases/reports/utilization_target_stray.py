# args: --start {db} --level-target amphibole_trig=64
# expect: FAIL utilization: --level-target names amphibole_trig, for which no start database is given
# A start for the top while only the tile's database is given.
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * 10.8 * 5.4)
block.write(output())
