# amphibole_trig floorplan and scan targets

# The top's starting utilization is the flow's own, with five points of drift allowed.
dict set targets utilization flow
dict set targets utilization_tolerance 0.05

# two stacks of four tiles, inner edges towards the spine
dict set targets tiles 8
dict set targets left_orient R0
dict set targets right_orient MY
dict set targets channel_max 10.0

# pin sides
# MAC pins go on the outer edge beside their own tile ("port"), the trigger on the top edge.
dict set targets pin_sides {mac* port trig_* top}
dict set targets default_side bottom

# Chain 4t+c runs through chain c of u_tile_t. Chains 32 to 34 are the top's own
# on clk_core, chain 35 the top's on clk_mgmt.
dict set targets chain_clocks [concat [lrepeat 35 clk_core] clk_mgmt]
