# expect: gives other constraints
# The MAC input budget changed in the self-contained file alone
s/-max 376\.0 /-max 366.0 /
