# args: --start {db} --level-target amphibole_trig=64
# expect: PASS utilization: start within 2 points of its target (amphibole_trig 64.0% of 64%)
# The top's cells fill its spine at its own start of 64%, which is only 28% of the
# core minus the tiles.
from small_block import output
from top_floorplan import SPINE, HEIGHT, top_block

block = top_block()
block.cells_for("BUFx2_ASAP7_75t_L", 0.64 * SPINE * HEIGHT)
block.write(output())
