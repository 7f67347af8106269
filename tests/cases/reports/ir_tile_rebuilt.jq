# edits: port_tile
# expect: FAIL ir_sum: the two runs read different versions of build/port_tile/9_final.gds
# The tile was run again on a new layout after the top's run.
.inputs["build/port_tile/9_final.gds"] = "77e0b3c1d9a5f2e8b4c6d0a2f8e1c3b5d7a9f0e2c4b6d8a1f3e5c7b9d0a2e4f6"
