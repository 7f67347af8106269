# expect: supply_rules
clear_global_connect
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
check_supply_rules {{VDD .* ^VDD$ -power} {VSS .* ^VSS$ -ground}}
