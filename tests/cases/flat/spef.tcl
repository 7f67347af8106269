# Parasitics of the small flat timing design, written as the extractor writes them
# usage: tclsh tests/cases/flat/spef.tcl DIR (writes DIR/tile.spef and DIR/top.spef)

set directory [lindex $argv 0]
file mkdir $directory

proc header {design} {
  return [join [list \
    {*SPEF "ieee 1481-1999"} \
    "*DESIGN \"$design\"" \
    {*DATE "00:00:00 Thursday January 1, 1970"} \
    {*VENDOR "The OpenROAD Project"} \
    {*PROGRAM "OpenROAD"} \
    {*VERSION "26Q2"} \
    {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} \
    {*DIVIDER /} \
    {*DELIMITER :} \
    {*BUS_DELIMITER []} \
    {*T_UNIT 1 NS} \
    {*C_UNIT 1 PF} \
    {*R_UNIT 1 OHM} \
    {*L_UNIT 1 HENRY}] \n]\n
}

# One net: the driver, two wire nodes and the loads on alternate nodes. A
# driver or load is {kind node direction cell}, kind P for a port.
proc net {name driver loads {coupling {}}} {
  set nodes [list $name:1 $name:2]
  set caps [list [list [lindex $driver 1] 0.0001] [list [lindex $nodes 0] 0.0004] [list [lindex $nodes 1] 0.0003]]
  foreach load $loads {
    lappend caps [list [lindex $load 1] 0]
  }
  set total 0.0008
  if {[llength $coupling]} {
    set total [expr {$total + [lindex $coupling 1]}]
  }

  set lines [list "*D_NET $name [format %g $total]" *CONN]
  foreach end [concat [list $driver] $loads] {
    lassign $end kind node direction cell
    lappend lines [expr {$kind eq "P" ? "*P $node $direction" : "*I $node $direction *D $cell"}]
  }
  lappend lines *CAP
  set index 0
  foreach cap $caps {
    lappend lines "[incr index] [lindex $cap 0] [format %g [lindex $cap 1]]"
  }
  if {[llength $coupling]} {
    lappend lines "[incr index] [lindex $nodes 1] [lindex $coupling 0] [format %g [lindex $coupling 1]]"
  }
  lappend lines *RES
  set resistors [list [list [lindex $driver 1] [lindex $nodes 0] 12] [list [lindex $nodes 0] [lindex $nodes 1] 25]]
  set position 0
  foreach load $loads {
    lappend resistors [list [lindex $nodes [expr {$position % 2}]] [lindex $load 1] 8]
    incr position
  }
  set index 0
  foreach resistor $resistors {
    lappend lines "[incr index] [join $resistor { }] "
  }
  lappend lines *END
  return [join $lines \n]\n
}

set flop DFFHQNx1_ASAP7_75t_L
set and AND2x2_ASAP7_75t_L
set inverter INVx1_ASAP7_75t_L

# tile, with a name map
set map {
  clk_core 1 mac_tvalid 2 mac_tdata[0] 3 mac_tdata[1] 4 ev_valid 5 valid_n 6 data0_n 7 data1_n 8
  data_hit 9 event_d 10 event_n 11 valid_reg 20 {data_reg\[0\]} 21 {data_reg\[1\]} 22 data_and 23
  event_and 24 event_reg 25 event_inv 26
}
proc m {name} {
  return *[dict get $::map $name]
}
set text "[header port_tile]\n*NAME_MAP\n"
dict for {name index} $map {
  append text "*$index $name\n"
}
append text "\n*PORTS\nclk_core I\nmac_tvalid I\nmac_tdata\[0\] I\nmac_tdata\[1\] I\nev_valid O\n\n"
set clock_loads {}
foreach register {valid_reg {data_reg\[0\]} {data_reg\[1\]} event_reg} {
  lappend clock_loads [list I [m $register]:CLK I $flop]
}
append text [net [m clk_core] {P clk_core I} $clock_loads] \n
append text [net [m mac_tvalid] {P mac_tvalid I} [list [list I [m valid_reg]:D I $flop]]] \n
append text [net [m mac_tdata\[0\]] {P mac_tdata[0] I} [list [list I [m {data_reg\[0\]}]:D I $flop]] \
  [list [m mac_tdata\[1\]]:2 0.00005]] \n
append text [net [m mac_tdata\[1\]] {P mac_tdata[1] I} [list [list I [m {data_reg\[1\]}]:D I $flop]] \
  [list [m data_hit]:1 0.00002]] \n
append text [net [m valid_n] [list I [m valid_reg]:QN O $flop] [list [list I [m event_and]:B I $and]]] \n
append text [net [m data0_n] [list I [m {data_reg\[0\]}]:QN O $flop] [list [list I [m data_and]:A I $and]]] \n
append text [net [m data1_n] [list I [m {data_reg\[1\]}]:QN O $flop] [list [list I [m data_and]:B I $and]]] \n
append text [net [m data_hit] [list I [m data_and]:Y O $and] [list [list I [m event_and]:A I $and]]] \n
append text [net [m event_d] [list I [m event_and]:Y O $and] [list [list I [m event_reg]:D I $flop]]] \n
append text [net [m event_n] [list I [m event_reg]:QN O $flop] [list [list I [m event_inv]:A I $inverter]]] \n
append text [net [m ev_valid] [list I [m event_inv]:Y O $inverter] {{P ev_valid O {}}}]
set stream [open $directory/tile.spef w]
puts -nonewline $stream $text
close $stream

# top, with plain names
set text "[header amphibole_trig]\n*PORTS\nclk_core I\n"
foreach port {0 1} {
  append text "mac${port}_tvalid I\nmac${port}_tdata\[0\] I\nmac${port}_tdata\[1\] I\n"
}
append text "trig_valid O\n\n"
append text [net clk_core {P clk_core I} [list \
  [list I u_frame_0.in_frame_reg:CLK I $flop] [list I u_frame_1.in_frame_reg:CLK I $flop] \
  [list I trig_reg:CLK I $flop] {I u_tile_0:clk_core I port_tile} {I u_tile_1:clk_core I port_tile}]] \n
foreach port {0 1} pin {A B} {
  append text [net mac${port}_tvalid [list P mac${port}_tvalid I] [list \
    [list I u_frame_$port.in_frame_reg:D I $flop] [list I u_tile_$port:mac_tvalid I port_tile]]] \n
  foreach bit {0 1} {
    append text [net mac${port}_tdata\[$bit\] [list P mac${port}_tdata\[$bit\] I] \
      [list [list I u_tile_$port:mac_tdata\[$bit\] I port_tile]]] \n
  }
  append text [net event$port [list I u_tile_$port:ev_valid O port_tile] [list [list I hit_and:$pin I $and]]] \n
  append text [net flag${port}_n [list I u_frame_$port.in_frame_reg:QN O $flop] [list [list I flag_and:$pin I $and]]] \n
}
append text [net hit [list I hit_and:Y O $and] [list [list I trig_and:A I $and]]] \n
append text [net flags [list I flag_and:Y O $and] [list [list I trig_and:B I $and]]] \n
append text [net trig_d [list I trig_and:Y O $and] [list [list I trig_reg:D I $flop]]] \n
append text [net trig_n [list I trig_reg:QN O $flop] [list [list I trig_inv:A I $inverter]]] \n
append text [net trig_valid [list I trig_inv:Y O $inverter] {{P trig_valid O {}}}]
set stream [open $directory/top.spef w]
puts -nonewline $stream $text
close $stream
