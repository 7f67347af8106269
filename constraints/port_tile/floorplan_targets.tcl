# port tile floorplan and scan targets

# Global placement adds port buffers and takes out synthesis buffers, so the
# placed utilization may drift from the start. Five points either way is allowed.
dict set targets utilization 0.57
dict set targets utilization_tolerance 0.05

# A 5:1 strip with its rows along the length. The core margins move the die's
# ratio a little, so 5% is allowed on both.
dict set targets aspect 5.0
dict set targets aspect_tolerance 0.05

dict set targets tiles 0

# pin sides
dict set targets pin_sides {mac_* left}
dict set targets default_side right

# one chain per scan_in bit, all on clk_core
dict set targets chain_clocks {clk_core clk_core clk_core clk_core}
