# amphibole_trig asynchronous inputs and clock crossings

# clk_core and clk_mgmt
# The two clocks are asynchronous and meet only in the Gray-pointer FIFOs and
# two-flop synchronizers. Pointers, synchronizer inputs and the FIFO words that
# they qualify are bounded to one clk_core period, so that the bits of a pointer
# settle within one capture cycle of each other. Hold has no defined edge here.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt] $clk_core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core] $clk_core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]

# resets and power handshake
# rst_core_n, rst_mgmt_n, pwr_off_req and pwr_rail_good are asynchronous and reach
# only reset synchronizers and two-flop synchronizers. They are bounded to one
# clk_core period so that a reset reaches the synchronizers of both domains within
# a cycle. They have no hold requirement.
set async_inputs [get_ports {rst_core_n rst_mgmt_n pwr_off_req pwr_rail_good}]
set_max_delay -ignore_clock_latency -from $async_inputs $clk_core_period
set_false_path -hold -from $async_inputs

# A zero input delay on clk_core gives the synchronizer inputs a launch clock, so
# check_setup counts them as constrained. The maximum delay above still binds.
set_input_delay -clock clk_core 0.0 $async_inputs

# pwr_off_ack leaves a clk_core register and is synchronized again by the chip's
# power controller, so only its settling time is bounded and it has no hold.
set_max_delay -ignore_clock_latency -to [get_ports pwr_off_ack] $clk_core_period
set_false_path -hold -to [get_ports pwr_off_ack]
