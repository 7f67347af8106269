# expect: supply_rules
# Every rule is there, with one more that puts an inverter on a second ground net
add_global_connection -net VSS_LOCAL -inst_pattern {^u_inv$} -pin_pattern {^VSS$} -ground
check_supply_rules {{VDD .* ^VDD$ -power} {VSS .* ^VSS$ -ground}}
