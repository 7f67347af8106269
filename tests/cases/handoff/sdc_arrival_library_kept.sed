# expect: sign-off library's at_mean_arrival
# The sign-off library still sourced, which would hide a mean arrival left unresolved
3i\
source /opt/signoff/sdc.tcl
