# expect: FAIL states
/^add_pst_state PORT_OFF /d
