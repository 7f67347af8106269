# expect: FAIL utilization
# a spine widened by 8.64 um, which would move the die outline
export SPINE_WIDTH := 60.48
