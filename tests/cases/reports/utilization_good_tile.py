# expect: PASS utilization: start within 2 points of its target (port_tile 57.0% of 57%)
# Netlist cells for 57% of a 10.8 x 5.4 um core, with taps beside them.
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.cells_for("BUFx2_ASAP7_75t_L", 0.57 * 10.8 * 5.4)
block.cells("TAPCELL_ASAP7_75t_L", 40)
block.write(output())
