# expect: differs from
# A stale pin order: one MAC pin one track away from where the routed tile has it
s/^\(left   M4  *0\.120  *\)0\.828\( input  mac_tdata\[0\]\)$/\10.636\2/
