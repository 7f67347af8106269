# edits: amphibole_trig
# expect: FAIL ir_sum: VSS 2.430% over 2.4% summed over the levels
# The top's VSS over its own share as well, which its own run fails and the sum must fail too.
.checks.ir.status = "fail"
| .checks.ir.items |= map(if .name == "drop/VSS"
    then .status = "fail" | .text = "2.05 % (at most 1.8), 14.35 mV at u_tile_2 (110.2, 64.26)" else . end)
| .checks.ir.figures.ir_drop_pct.value = 2.05
| .checks.ir.figures.ir_drop_mv.value = 14.35
