# edits: amphibole_trig
# expect: FAIL ir_sum: amphibole_trig: ir_drop_pct is 1.74 but the worst net item reads 1.52
.checks.ir.figures.ir_drop_pct.value = 1.74
