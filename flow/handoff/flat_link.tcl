# Joined netlist of both levels, linked against the kit's Liberty
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_FLAT)
link_design $::env(HANDOFF_TOP)

# Every tile links to its module, every other cell to the kit, and taps and
# fill have no Liberty and no pins
set unlinked {}
set physical 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
    continue
  }
  set cell [get_property $instance ref_name]
  if {$cell in $::env(HANDOFF_PHYSICAL_CELLS) && [llength [get_pins -quiet -of_objects $instance]] == 0} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $instance] ($cell)"
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances without a model: [lrange $unlinked 0 9]"
}

set tiles 0
foreach instance [get_cells -filter "ref_name == $::env(HANDOFF_TILE)" *] {
  if {![get_property $instance is_hierarchical]} {
    error "[get_full_name $instance] did not link to the $::env(HANDOFF_TILE) module"
  }
  incr tiles
}
if {$tiles != $::env(HANDOFF_TILE_COUNT)} {
  error "$tiles instances of $::env(HANDOFF_TILE), expected $::env(HANDOFF_TILE_COUNT)"
}
puts "$::env(HANDOFF_FLAT): $tiles tiles linked, [llength [get_cells -hierarchical *]] instances, $physical of them physical only"
