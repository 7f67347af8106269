# Swap every flop to its scan twin. SDFH and SDFL have only QN, like the
# DFFHQN and DFFLQN that synthesis maps to, so the polarity is kept. SE goes
# to the scan enable port and SI to the flop's own D net, so the swap changes
# no function until the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "scan enable net $::env(SCAN_ENABLE) not found"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    if {[regexp {^(DFF|DH|DL)} [$master getName]]} {
      lappend left "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set d [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set qn [[$inst findITerm QN] getNet]
  set region [$inst getRegion]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  # The twin keeps the flop's placement region and group
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  [$scan findITerm D] connect $d
  [$scan findITerm SI] connect $d
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm CLK] connect $clock
  if {$qn ne "NULL"} {
    [$scan findITerm QN] connect $qn
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $left] sequential cells left as they are"
foreach line [lrange $left 0 19] {
  puts "  kept $line"
}
