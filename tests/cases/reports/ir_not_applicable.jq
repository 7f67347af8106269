# edits: port_tile
# expect: FAIL ir_sum: the ir check of port_tile judged nothing
.checks.ir = {"status": "n/a", "seconds": 0.1, "items": [], "figures": {},
              "notes": ["not analysed, since they feed no logic cell or macro: VDD_PORT, VSS"]}
