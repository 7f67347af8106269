# edits: amphibole_trig
# expect: FAIL ir_sum: the ir check of amphibole_trig could not measure drop/VDD_PORT
# One net could not be solved while the others were, so the figures are left out too.
.checks.ir.status = "error"
| .checks.ir.items |= map(if .name == "drop/VDD_PORT"
    then .status = "error" | .text = "VDD_PORT is not in one piece; see the check grid" else . end)
| .checks.ir.figures = {}
