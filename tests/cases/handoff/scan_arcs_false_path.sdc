# expect: scan arcs missing
# The scan setup exceptions of the implementation constraints, which the top's view once had
source [file join [file dirname [info script]] scan_arcs_good.sdc]
set_false_path -setup -from [get_ports {scan_mode scan_en}]
set_false_path -setup -to [get_ports scan_out*]
