# edits: port_tile
# expect: FAIL ir_sum: the ir check did not run
# A tile run with --only that left ir out.
del(.checks.ir) | .not_run += ["ir"] | .verdict = "PARTIAL"
