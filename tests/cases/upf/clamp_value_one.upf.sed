# expect: FAIL isolation
s/-clamp_value 0/-clamp_value 1/
