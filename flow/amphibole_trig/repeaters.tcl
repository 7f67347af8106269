# Drivers that the routed ECO made or resized, sized up where their nets'
# placement estimate misses the slew limit (flow/amphibole_trig/eco.tcl)

# Cells that are new since the ECO began, or have another master; masters is a
# dict of each placed instance's master when the ECO began
proc changed_drivers {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $masters $inst]} {
      if {[dict get $masters $inst] ne [$inst getMaster]} {
        lappend changed $inst
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend changed $inst
    }
  }
  return $changed
}

# The slowest load's slew (ps) on the net that a cell's output drives, or -1
# where the cell drives no net
proc driven_slew {inst} {
  set worst -1.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "repeaters: no slew at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Whether a cell drives a clock net or a clock pin (the column clocks' and the
# tree's buffers keep the sizes that their balance chose)
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# The next larger buffer of the ladder (names with the _L flavour) in the
# cell's own threshold flavour, or "" at the top of the ladder
proc next_buffer {master ladder} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return ""
  }
  set bases {}
  foreach cell $ladder {
    regsub {_ASAP7_75t_(R|L|SL)$} $cell {} cell_base
    lappend bases $cell_base
  }
  set at [lsearch -exact $bases $base]
  if {$at < 0 || $at + 1 >= [llength $bases]} {
    return ""
  }
  return [[ord::get_db] findMaster [lindex $bases [expr {$at + 1}]]_ASAP7_75t_$flavour]
}

# Each buffer among the cells whose slowest load reads over the limit less the
# margin (percent) is swapped for the next larger buffer, until it meets it or
# the ladder ends. Returns the number of swaps.
proc size_up_drivers {insts limit margin ladder} {
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set swaps 0
  set left {}
  foreach inst $insts {
    if {[regexp {^BUFx} [[$inst getMaster] getName]] && ![drives_clock $inst]} {
      lappend left $inst
    }
  }
  while {[llength $left] > 0} {
    estimate_parasitics -placement
    set next {}
    foreach inst $left {
      set slew [driven_slew $inst]
      if {$slew <= $target} {
        continue
      }
      set bigger [next_buffer [$inst getMaster] $ladder]
      if {$bigger eq "" || $bigger eq "NULL"} {
        puts [format "repeaters: %s (%s) drives %.1f ps, over %.1f ps, at the top of the ladder" \
          [$inst getName] [[$inst getMaster] getName] $slew $target]
        continue
      }
      puts [format "repeaters: %s %s -> %s, %.1f ps over %.1f ps" \
        [$inst getName] [[$inst getMaster] getName] [$bigger getName] $slew $target]
      $inst swapMaster $bigger
      incr swaps
      lappend next $inst
    }
    set left $next
  }
  puts "repeaters: $swaps swaps of [llength $insts] changed cells"
  return $swaps
}
