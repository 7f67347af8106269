# edits: port_tile
# expect: PASS ir_sum
# The hand-written pair as it stands: 1.93% on VDD_PORT, 1.85% on VSS, 1.21% on VDD.
.
