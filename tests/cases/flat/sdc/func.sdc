# Constraints of the small flat timing case, functional mode

create_clock -name clk_core -period 941.0 [get_ports clk_core]
set_clock_uncertainty -setup 28.2 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay -clock clk_core -max 376.0 [get_ports mac*]
set_input_delay -clock clk_core -min 60.0 [get_ports mac*]
set_output_delay -clock clk_core -max 470.0 [get_ports trig_valid]
set_output_delay -clock clk_core -min 0.0 [get_ports trig_valid]
set_load 10.0 [get_ports trig_valid]
