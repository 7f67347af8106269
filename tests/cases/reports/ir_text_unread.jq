# edits: port_tile
# expect: FAIL ir_sum: cannot read the port_tile item drop/VSS
# A changed wording of the item must stop the sum rather than drop the net.
.checks.ir.items |= map(if .name == "drop/VSS" then .text = "0.38% of 0.7 V, limit 0.6%" else . end)
