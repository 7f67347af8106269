# expect: pass
