# expect: FAIL upf
s/-no_shift$/-noshift/
