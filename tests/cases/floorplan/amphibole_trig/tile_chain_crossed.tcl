# expect: FAIL scan
# needs: stitched
# chains 0 and 1 of u_tile_0 crossed inside the top, so that both ports still meet
set tile [[ord::get_db_block] findInst u_tile_0]
foreach {first second} {{scan_in[0]} {scan_in[1]} {scan_out[0]} {scan_out[1]}} {
    set first_iterm [$tile findITerm $first]
    set second_iterm [$tile findITerm $second]
    set first_net [$first_iterm getNet]
    set second_net [$second_iterm getNet]
    $first_iterm disconnect
    $second_iterm disconnect
    $first_iterm connect $second_net
    $second_iterm connect $first_net
}
