# Judges the flat timing runs: slack in every mode and corner, or the port register clocks
# usage: tclsh scripts/flat_check.tcl timing|skew DIR RUN... (RUN is MODE_CORNER)

set number {-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?}
set failures {}

proc finding {message} {
  lappend ::failures $message
}

# Reads one run's file. Every line must match a known form and the file must end with 'end'.
proc read_report {file forms} {
  if {![file readable $file]} {
    finding "$file is missing"
    return {}
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set records {}
  set ended 0
  set line_number 0
  foreach line $lines {
    incr line_number
    if {$ended} {
      finding "$file:$line_number: text after 'end'"
      return {}
    }
    if {$line eq "end"} {
      set ended 1
      continue
    }
    set matched 0
    foreach {key pattern} $forms {
      set fields [regexp -inline -- "^$key $pattern\$" $line]
      if {[llength $fields]} {
        lappend records [list $key {*}[lrange $fields 1 end]]
        set matched 1
        break
      }
    }
    if {!$matched} {
      finding "$file:$line_number: unparsed line: $line"
      return {}
    }
  }
  if {!$ended} {
    finding "$file: no 'end' line, so the run was cut short"
    return {}
  }
  return $records
}

proc records_of {records key} {
  set found {}
  foreach record $records {
    if {[lindex $record 0] eq $key} {
      lappend found [lrange $record 1 end]
    }
  }
  return $found
}

# A key that must appear exactly once
proc single {file records key} {
  set found [records_of $records $key]
  if {[llength $found] != 1} {
    finding "$file: [llength $found] '$key' lines, expected one"
    return {}
  }
  return [lindex $found 0]
}

proc run_name {run} {
  if {![regexp {^(.+)_(ss|ff)$} $run -> mode corner]} {
    finding "run name $run is not MODE_CORNER"
    return {}
  }
  return [list $mode $corner]
}

proc check_run_header {file records mode corner} {
  if {[single $file $records mode] ne [list $mode]} {
    finding "$file: not a run of mode $mode"
  }
  if {[single $file $records corner] ne [list $corner]} {
    finding "$file: not a run of corner $corner"
  }
}

proc finish {what} {
  if {[llength $::failures]} {
    puts ""
    foreach failure $::failures {
      puts "FAIL $failure"
    }
    puts "$what: FAIL ([llength $::failures] findings)"
    exit 1
  }
  puts "$what: PASS"
  exit 0
}

lassign $argv task directory
set runs [lrange $argv 2 end]
if {$task ni {timing skew} || ![llength $runs]} {
  puts "usage: tclsh scripts/flat_check.tcl timing|skew DIR RUN..."
  exit 2
}

if {$task eq "timing"} {
  if {![info exists ::env(FLAT_HOLD_FLOOR_PS)] || ![string is double -strict $::env(FLAT_HOLD_FLOOR_PS)]} {
    puts "flat_check: FLAT_HOLD_FLOOR_PS is not set to a number"
    exit 2
  }
  set hold_floor $::env(FLAT_HOLD_FLOOR_PS)
  set forms [list \
    mode {(\S+)} \
    corner {(\S+)} \
    tile_netlist {(\S+)} \
    top_netlist {(\S+)} \
    link {tiles (\d+) physical_only (\d+)} \
    parasitics {(none)} \
    parasitics {(\S+) (\S+) unloaded_drivers (\d+)} \
    derate "($number)" \
    clock_gate_se_released {(\d+)} \
    unchecked_endpoints {explained (\d+)} \
    setup "wns ($number) tns ($number) violations (\\d+)" \
    hold "wns ($number) tns ($number) violations (\\d+)" \
    path "(setup|hold) ($number) (\\S+) (\\S+) (\\S+) (\\S+)"]

  set table {}
  set paths {}
  set development 0
  foreach run $runs {
    set file $directory/$run/summary.txt
    lassign [run_name $run] mode corner
    set records [read_report $file $forms]
    if {![llength $records]} {
      lappend table [list $run unread]
      continue
    }
    check_run_header $file $records $mode $corner
    set annotation [single $file $records parasitics]
    if {[lindex $annotation 0] eq "none"} {
      set development 1
      set annotation "none"
    } else {
      set annotation "SPEF"
    }
    set row [list $run $annotation]
    foreach check {setup hold} {
      lassign [single $file $records $check] wns tns violations
      if {$wns eq ""} {
        lappend row - - -
        continue
      }
      lappend row $wns $tns $violations
      if {$wns < 0} {
        finding "$run: $check slack $wns ps, TNS $tns ps over $violations endpoints"
      } elseif {$check eq "hold" && $wns < $hold_floor} {
        finding "$run: hold slack $wns ps, under the floor of $hold_floor ps"
      }
    }
    lappend table $row
    foreach path [records_of $records path] {
      lappend paths [list $run {*}$path]
    }
    if {![llength [records_of $records path]]} {
      finding "$file: no worst paths listed"
    }
  }

  puts [format "%-16s %-10s %10s %12s %6s %10s %12s %6s" run parasitics "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count]
  foreach row $table {
    if {[llength $row] == 2} {
      puts [format "%-16s %s" {*}$row]
    } else {
      puts [format "%-16s %-10s %10s %12s %6s %10s %12s %6s" {*}$row]
    }
  }
  puts "\nWorst paths of each run (slack in ps, launch and capture clock, startpoint -> endpoint)"
  set shown {}
  foreach path $paths {
    lassign $path run kind slack launch capture start end
    dict incr shown $run,$kind
    if {[dict get $shown $run,$kind] <= 3} {
      puts [format "%-16s %-5s %8.1f %s %s %s -> %s" $run $kind $slack $launch $capture $start $end]
    }
  }
  if {$development} {
    puts "\nNote: at least one run read no parasitics (development switch), so these figures are not a sign-off result."
  }
  finish "flat timing"
}

# Port register clocks
if {![info exists env(FLAT_BALANCE_PS)] || ![string is double -strict $env(FLAT_BALANCE_PS)]} {
  puts "port register skew: FAIL (FLAT_BALANCE_PS is not set)"
  exit 1
}
set balance $env(FLAT_BALANCE_PS)
puts "Rule: every port register (tile MAC input register or in-frame flag) must see clk_core within\
$balance ps of the mean arrival over all port registers of the chip, at each corner."
set forms [list \
  mode {(\S+)} \
  corner {(\S+)} \
  parasitics {(\S+)} \
  mac_input "(setup|hold) ($number)" \
  all_registers "(top|tile) (\\d+) ($number)" \
  register "(\\d+) (tile|top) ($number) ($number) (\\S+)" \
  clock_gate {(\d+) (\S+)}]

foreach run $runs {
  set file $directory/$run/port_registers.txt
  lassign [run_name $run] mode corner
  if {$mode ne "func"} {
    finding "$run: port registers are measured in mode func only"
    continue
  }
  set records [read_report $file $forms]
  if {![llength $records]} {
    continue
  }
  check_run_header $file $records $mode $corner
  set parasitics [single $file $records parasitics]
  set registers [records_of $records register]
  if {![llength $registers]} {
    finding "$file: no port registers"
    continue
  }

  set total 0.0
  set ports {}
  foreach register $registers {
    lassign $register port level late early name
    dict lappend ports $port [list $level $late $name]
    set total [expr {$total + $late}]
  }
  set mean [expr {$total / [llength $registers]}]

  puts "\nPort registers at $corner (mode func[expr {$parasitics eq "none" ? ", no parasitics" : ""}]),\
clk_core insertion delay in ps without derate"
  puts [format "%-5s %6s %6s %8s %8s %8s %10s %10s" port tile flag min max mean "tile mean" "flag mean"]
  set tile_counts {}
  set flag_counts {}
  set low {}
  set high {}
  set worst_offset 0.0
  set worst_name ""
  set outside {}
  foreach port [lsort -integer [dict keys $ports]] {
    set sums {tile 0.0 top 0.0}
    set counts {tile 0 top 0}
    set values {}
    foreach entry [dict get $ports $port] {
      lassign $entry level late name
      dict incr counts $level
      dict set sums $level [expr {[dict get $sums $level] + $late}]
      lappend values $late
      if {abs($late - $mean) > abs($worst_offset)} {
        set worst_offset [expr {$late - $mean}]
        set worst_name $name
      }
      if {abs($late - $mean) > $balance} {
        lappend outside [list [expr {$late - $mean}] $name]
      }
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    if {$low eq "" || $minimum < $low} {
      set low $minimum
    }
    if {$high eq "" || $maximum > $high} {
      set high $maximum
    }
    set means {}
    foreach level {tile top} {
      set count [dict get $counts $level]
      if {$count == 0} {
        finding "$run: port $port has no [expr {$level eq "top" ? "in-frame flag" : "tile MAC"}] register"
        lappend means -
      } else {
        lappend means [format %.1f [expr {[dict get $sums $level] / $count}]]
      }
    }
    lappend tile_counts [dict get $counts tile]
    lappend flag_counts [dict get $counts top]
    puts [format "%-5s %6d %6d %8.1f %8.1f %8.1f %10s %10s" $port [dict get $counts tile] [dict get $counts top] \
      $minimum $maximum [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] {*}$means]
  }
  puts [format "%-5s %6d %6d %8.1f %8.1f %8.1f" all [tcl::mathop::+ {*}$tile_counts] [tcl::mathop::+ {*}$flag_counts] \
    $low $high $mean]
  puts [format "Skew over all port registers %.1f ps, worst offset from the mean %+.1f ps (%s)" \
    [expr {$high - $low}] $worst_offset $worst_name]

  set shown 0
  foreach entry [lsort -real -decreasing -index 0 [lmap entry $outside {list [expr {abs([lindex $entry 0])}] {*}$entry}]] {
    lassign $entry size offset name
    if {[incr shown] > 10} {
      finding "$run: [expr {[llength $outside] - 10}] more port registers outside the balance"
      break
    }
    finding [format "%s: %s is %+.1f ps from the mean arrival %.1f ps" $run $name $offset $mean]
  }

  # Every tile is the same netlist, so a port that differs was traced wrongly.
  if {[llength [dict keys $ports]] < 1 || [llength [lsort -unique $tile_counts]] != 1} {
    finding "$run: tile MAC register counts differ between ports ($tile_counts)"
  }
  if {[llength [lsort -unique $flag_counts]] != 1} {
    finding "$run: in-frame flag register counts differ between ports ($flag_counts)"
  }

  foreach level {top tile} {
    set entry [lsearch -inline -index 0 [records_of $records all_registers] $level]
    if {$entry eq ""} {
      finding "$file: no mean over all $level registers"
    } else {
      puts [format "Mean over all %d %s registers on clk_core %.1f ps" [lindex $entry 1] $level [lindex $entry 2]]
    }
  }
  foreach check {setup hold} {
    set entry [lsearch -inline -index 0 [records_of $records mac_input] $check]
    if {$entry eq ""} {
      finding "$file: no MAC input $check slack"
    } else {
      puts [format "Worst MAC input %s slack in the flat run %.1f ps" $check [lindex $entry 1]]
    }
  }
  set gates [records_of $records clock_gate]
  if {[llength $gates]} {
    puts "[llength $gates] clock gate enables are also reached from the MAC inputs. They are timed in the flat run and are not port registers."
  }
}
finish "port register skew"
