# edits: port_tile
# expect: FAIL ir_sum: the tile's VDD_AON has no drop in the top's report
# A tile net that the top's report does not carry cannot be summed.
.checks.ir.items += [{"name": "drop/VDD_AON", "status": "pass", "text": "0.12 % (at most 0.6), 0.84 mV at _00017_ (1.2, 0.5)"}]
