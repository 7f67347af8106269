# amphibole-trig top: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "port_off"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name = ["clk_mgmt"]
modes = ["func", "port_off"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["mac*"]
modes = ["func", "port_off"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["trig_*"]
modes = ["func", "port_off"]
output_ns = [0.0, 0.470]
load_ff = 10.0

[[timing.port]]
name = ["mgmt_*"]
modes = ["func", "port_off"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_min_saturated_events_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 16

# Outline frozen at RTL freeze: two stacks of four tiles beside the spine
# (459.216 x 172.800 um = 79,352.5 um2)
[[goal]]
figure = "die_area_um2"
max = 79353
