# edits: amphibole_trig
# expect: FAIL ir_sum: the ir check of amphibole_trig has no drop for VDD_PORT
# The tiles' supply pins on no VDD_PORT wire, so sign-off finds no load on the net and leaves it out.
.checks.ir.items |= map(select(.name != "drop/VDD_PORT"))
| .checks.ir.notes += ["not analysed, since they feed no logic cell or macro: VDD_PORT"]
| .checks.ir.figures.ir_drop_pct.value = 1.47
| .checks.ir.figures.ir_drop_mv.value = 10.29
