# Top supply connections, from the power intent

# OpenROAD's read_upf takes only part of UPF 2.0 (no supply ports or nets,
# no -include_scope), so the file is evaluated in a safe interpreter that
# records the domains and supply connections. Each domain's primary supplies
# go to its cells, and each connect_supply_net on an instance pin to that pin.
proc upf_domain {name args} {
  set elements {}
  if {[set at [lsearch $args -elements]] >= 0} {
    set elements [lindex $args [expr {$at + 1}]]
  }
  dict set ::upf_domains $name $elements
}
proc upf_domain_supply {name args} {
  dict set ::upf_supplies $name [dict get $args -primary_power_net] [dict get $args -primary_ground_net]
}
proc upf_connect {net flag ports} {
  foreach port $ports {
    if {[string first / $port] > 0} {
      lappend ::upf_pins $net {*}[split $port /]
    }
  }
}
proc upf_other {args} {}

proc supply_rules {} {
  set ::upf_domains {}
  set ::upf_supplies {}
  set ::upf_pins {}
  set upf [interp create -safe]
  $upf alias create_power_domain upf_domain
  $upf alias set_domain_supply_net upf_domain_supply
  $upf alias connect_supply_net upf_connect
  foreach command {upf_version set_design_top create_supply_port create_supply_net add_port_state create_pst \
    add_pst_state set_isolation map_isolation_cell set_level_shifter} {
    $upf alias $command upf_other
  }
  set file [open $::env(UPF_FILE)]
  $upf eval [read $file]
  close $file
  interp delete $upf

  set block [ord::get_db_block]
  dict for {domain elements} $::upf_domains {
    lassign [dict get $::upf_supplies $domain] power ground
    foreach inst $elements {
      if {[$block findInst $inst] eq "NULL"} {
        flow_fail upf "domain $domain names $inst, which the netlist lacks"
      }
    }
    puts "upf: domain $domain on $power and $ground, [expr {[llength $elements] ? [llength $elements] : {all}}] instances"
  }

  # The scope's domain comes first and the element domains after it, so that
  # the later, narrower connection of a tile's pins wins
  set rules {}
  dict for {domain elements} $::upf_domains {
    if {[llength $elements] == 0} {
      lassign [dict get $::upf_supplies $domain] power ground
      lappend rules [list $power .* "^$power\$" -power] [list $ground .* "^$ground\$" -ground]
    }
  }
  foreach {net inst pin} $::upf_pins {
    set kind -power
    dict for {domain supplies} $::upf_supplies {
      if {[lindex $supplies 1] eq $net} {
        set kind -ground
      }
    }
    lappend rules [list $net "^$inst\$" "^$pin\$" $kind]
  }
  return $rules
}
