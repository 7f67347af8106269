# port tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline frozen at RTL freeze: a 5:1 strip at 57% starting utilization
# (197.10 x 39.42 um = 7,769.7 um2)
[[goal]]
figure = "die_area_um2"
max = 7770
