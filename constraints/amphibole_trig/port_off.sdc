# amphibole_trig, functional mode with VDD_PORT off

set clk_core_period 941.0
set clk_core_setup_uncertainty 28.2
set clk_mgmt_period 3200.0
set clk_mgmt_setup_uncertainty 96.0
source [file join [file dirname [info script]] clocks.sdc]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Scan is off, as in functional mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# clamp enables
# Every tile output reaches an AND2 clamp gate, possibly through buffers that the
# flow added. The gate's other input is the clamp enable, low while clamped.
set clamp_enables {}
set unclamped {}
set pending [get_pins -of_objects [get_cells -filter "ref_name == port_tile" *] -filter "direction == output"]
while {[llength $pending]} {
    set pending [lassign $pending pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set gate [get_cells -of_objects $load]
        set master [get_property $gate ref_name]
        if {[string match AND2x* $master]} {
            foreach input [get_pins -of_objects $gate -filter "direction == input"] {
                if {[get_full_name $input] ne [get_full_name $load]} { lappend clamp_enables $input }
            }
        } elseif {[string match BUFx* $master] || [string match HB*x* $master]} {
            lappend pending {*}[get_pins -of_objects $gate -filter "direction == output"]
        } else {
            lappend unclamped "[get_full_name $pin] -> [get_full_name $load]"
        }
    }
}
if {[llength $unclamped] || ![llength $clamp_enables]} {
    error "port_off: [llength $clamp_enables] clamp enables found, tile outputs without a clamp: [lrange $unclamped 0 9]"
}

# VDD_PORT is off and every clamp is held active, so tile outputs are constant
# low at the clamp and no path from inside a tile is timed.
set_case_analysis 0 $clamp_enables

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
