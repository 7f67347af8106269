# edits: amphibole_trig
# expect: FAIL ir_sum: the ir check of amphibole_trig could not run: the workload
.checks.ir.status = "error"
| .checks.ir.items = [{"name": "run", "status": "error",
    "text": "the workload's power is not known (power: the workload printed no activity)"}]
| .checks.ir.figures = {}
| .verdict = "FAIL"
