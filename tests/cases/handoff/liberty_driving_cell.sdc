# expect: which the view would count into its arcs
# The tile's view constraints with the implementation's port driver added
source constraints/port_tile/view.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
