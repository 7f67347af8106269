# expect: FAIL isolation
# the strategy names scan_mode, a net that exists but enables no clamp
s/-isolation_signal clamp_n/-isolation_signal scan_mode/
