# expect: FAIL scan
# needs: stitched
# one flop's SI returned to its own D, as before stitching
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm SI] disconnect
[$inst findITerm SI] connect [[$inst findITerm D] getNet]
