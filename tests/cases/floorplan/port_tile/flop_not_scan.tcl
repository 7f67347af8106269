# expect: FAIL scan
# one scan flop put back to a plain DFFHQN
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFH(x\d+_ASAP7_75t_\w+)$} $name -> suffix]} break
}
set plain [[ord::get_db] findMaster DFFHQN$suffix]
set nets {}
foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
set name [$inst getName]
set location [$inst getLocation]
odb::dbInst_destroy $inst
set inst [odb::dbInst_create $block $plain $name]
dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
$inst setLocation {*}$location
$inst setPlacementStatus PLACED
