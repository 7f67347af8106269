# expect: arrival helper
# The helper still sourced, which would hide a mean arrival left unresolved
3i\
source /opt/signoff/sdc.tcl
