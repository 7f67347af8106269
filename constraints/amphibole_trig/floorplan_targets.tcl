# amphibole_trig floorplan and scan targets

# utilization
# The spine's width is frozen with the die outline, so it is the setting held
# here, and CORE_UTILIZATION sizes nothing at this level. Its cells start at 67%
# of its rows, and placement adds repair buffers and sizes them up.
dict set targets sizing {SPINE_WIDTH 51.84}
dict set targets utilization_rows spine
dict set targets utilization 0.67
dict set targets utilization_tolerance 0.05

# two stacks of four tiles, inner edges towards the spine
dict set targets tiles 8
dict set targets left_orient R0
dict set targets right_orient MY
dict set targets channel_max 10.0

# pin sides
# MAC pins go on the outer edge beside their own tile ("port"), the trigger on
# the top edge, and both top and bottom pins lie over the spine.
dict set targets pin_sides {mac* port trig_* top}
dict set targets default_side bottom

# scan chains
# Chain 4t+c runs through chain c of u_tile_t and no flop of the top. Chains 32
# to 34 are the top's own on clk_core, chain 35 the top's on clk_mgmt.
set chain_blocks {}
for {set tile 0} {$tile < 8} {incr tile} {
    for {set chain 0} {$chain < 4} {incr chain} {
        lappend chain_blocks "u_tile_$tile/scan_in\[$chain\]"
    }
}
dict set targets chain_blocks [concat $chain_blocks {{} {} {} {}}]
dict set targets chain_clocks [concat [lrepeat 35 clk_core] clk_mgmt]
