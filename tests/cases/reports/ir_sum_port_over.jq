# edits: port_tile
# expect: FAIL ir_sum: VDD_PORT 2.470% over 2.4% summed over the levels
# The tile's own limit loosened to 1%, so its 0.95% passes at the tile and only the sum catches it.
.checks.ir.items |= map(if .name == "drop/VDD_PORT"
    then .text = "0.95 % (at most 1), 6.65 mV at _40512_ (96.12, 19.44)" else . end)
| .checks.ir.figures.ir_drop_pct.value = 0.95
| .checks.ir.figures.ir_drop_mv.value = 6.65
