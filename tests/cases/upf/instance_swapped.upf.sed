# expect: FAIL isolation
# each clamp is mapped to its neighbour's tile output
s/gen_bit\\\[\$bit\\\]/gen_bit\\[[expr {$bit ^ 1}]\\]/
