# expect: FAIL slvt_share: _1_ in {db} (ENDCAP_case) has the class ENDCAP
# A cell of a class that is neither counted nor left out stops the count.
from small_block import SmallBlock, output

block = SmallBlock("port_tile", 10.8, 5.4)
block.rows()
block.own_master("ENDCAP_case", "ENDCAP", 0.108, 0.27)
block.cells("ENDCAP_case", 1)
block.cells("INVx1_ASAP7_75t_L", 10)
block.write(output())
