# Flow checks that stop a run

proc flow_fail {check message} {
  puts "FLOW CHECK FAILED: $check: $message"
  error "flow check $check failed"
}

# OpenSTA only warns about a name that matches nothing and goes on, so the
# messages of each read_sdc are captured and any such warning stops the run.
proc read_sdc_checked {sdc} {
  set text ""
  tee -variable text [list read_sdc $sdc]
  set unmatched {}
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR} $line] && [regexp -nocase {not found|no .* match|matche?s? nothing|does not match} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  if {[llength $unmatched]} {
    flow_fail sdc "[llength $unmatched] unmatched objects in $sdc:\n[join $unmatched \n]"
  }
}

# Ports without a delay are left out: the asynchronous inputs and pwr_off_ack
# are bounded by set_max_delay alone.
proc check_constrained {} {
  set text ""
  tee -variable text [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks]
  set findings [lsearch -all -inline -not [split [string trim $text] "\n"] {}]
  if {[llength $findings]} {
    flow_fail constrained "check_setup reports:\n[join [lrange $findings 0 40] \n]"
  }
  puts "flow check constrained: check_setup clean"
}

# Macros must be FIXED, inside the core, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    # OpenDB calls the DEF status FIXED "FIRM"
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name origin ($x $y) is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    flow_fail macros [join $faults \n]
  }
  puts "flow check macros: [llength $macros] legal"
}

# Every supply pin of every instance must be on one of the level's supply nets
proc check_supplies {power_nets ground_nets} {
  set faults {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set allowed [expr {$type eq "POWER" ? $power_nets : $ground_nets}]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getName] ni $allowed} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    flow_fail supplies "[llength $faults] supply pins:\n[join [lrange $faults 0 19] \n]"
  }
  puts "flow check supplies: $pins supply pins connected"
}

# The block must hold exactly the level's global connection rules (net,
# instance pattern, pin pattern, -power or -ground), since a cell that an ECO
# adds gets its supplies only through them. A block read from DEF or Verilog
# has none.
proc check_supply_rules {expected} {
  set block [ord::get_db_block]
  set present {}
  foreach rule [$block getGlobalConnects] {
    set net [$rule getNet]
    set kind [string map {POWER -power GROUND -ground} [$net getSigType]]
    lappend present [list [$net getName] [$rule getInstPattern] [$rule getPinPattern] $kind]
  }
  set expected [lmap rule $expected {list {*}$rule}]
  if {[llength $present] == 0} {
    flow_fail supply_rules "[$block getName] has no global connection rules, the level makes [llength $expected]"
  }
  set faults {}
  foreach rule $expected {
    if {$rule ni $present} {
      lappend faults "missing: $rule"
    }
  }
  foreach rule $present {
    if {$rule ni $expected} {
      lappend faults "not the level's: $rule"
    }
  }
  if {[llength $faults]} {
    flow_fail supply_rules "[$block getName] differs from the level's [llength $expected] global connection rules:\n[join $faults \n]"
  }
  puts "flow check supply rules: the level's [llength $expected] global connection rules present"
}

# The count of markers in a detailed route's report, and the nets that they name.
# A line that is none of the report's three kinds stops the stage.
proc marker_nets {report} {
  set f [open $report]
  set markers 0
  set names {}
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*violation type: } $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      foreach src [regexp -all -inline {\S+} $srcs] {
        if {[regexp {^net:(.+)$} $src -> name]} {
          lappend names $name
        }
      }
    } elseif {![regexp {^\s*(bbox = .* on Layer |comment: |$)} $line]} {
      close $f
      flow_fail markers "unparsed line in $report: $line"
    }
  }
  close $f
  return [list $markers [lsort -unique $names]]
}
