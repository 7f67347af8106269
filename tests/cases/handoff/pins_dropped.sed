# expect: differs from
# A stale pin order that lacks a pin
/ scan_out\[3\]$/d
