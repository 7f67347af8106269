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
