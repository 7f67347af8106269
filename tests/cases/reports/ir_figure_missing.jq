# edits: port_tile
# expect: FAIL ir_sum: the ir check of port_tile gives no figure ir_drop_pct
del(.checks.ir.figures.ir_drop_pct) | del(.figures.ir_drop_pct)
