# CHECK_LEVEL=port_tile CHECK_DB=build/port_tile/4_gpl.odb openroad -exit -no_init scripts/check_floorplan.tcl

set failures 0
proc fail {check message} {
    global failures
    incr failures
    puts "FAIL $check: $message"
}
proc pass {check message} {
    puts "ok   $check: $message"
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
proc um {dbu} {
    format %.3f [expr {double($dbu) / $::dbu}]
}
proc brief {items} {
    set shown [lrange $items 0 7]
    if {[llength $items] > 8} { lappend shown "and [expr {[llength $items] - 8}] more" }
    join $shown ", "
}

# inputs
set level [setting CHECK_LEVEL]
set database [setting CHECK_DB]
if {$level eq "" || $database eq ""} {
    puts "FAIL inputs: CHECK_LEVEL and CHECK_DB must be set"
    exit 2
}
set settings_file [setting CHECK_SETTINGS flow/$level.mk]
set targets_file [setting CHECK_TARGETS constraints/$level/floorplan_targets.tcl]
set limits_file [setting CHECK_LIMITS signoff/$level.limits.toml]
set scan_state [setting CHECK_SCAN stitched]
foreach file [list $database $settings_file $targets_file $limits_file] {
    if {![file readable $file]} {
        puts "FAIL inputs: cannot read $file"
        exit 2
    }
}
if {$scan_state ni {stitched swapped}} {
    puts "FAIL inputs: CHECK_SCAN is $scan_state, not stitched or swapped"
    exit 2
}

source $targets_file
set flow_settings {}
set handle [open $settings_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set flow_settings $name $value
    }
}
close $handle
set handle [open $limits_file]
set limits_text [read $handle]
close $handle
if {![regexp -line {^\s*top_layer\s*=\s*"(M\d+)"} $limits_text -> top_layer]} {
    puts "FAIL inputs: no \[routing\] top_layer in $limits_file"
    exit 2
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
puts "checking $database ($level) against $targets_file, $settings_file and $limits_file"

# cells by kind
set macros {}
set flops {}
set other_flops {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match SDFH* $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDFL)} $name]} {
        lappend other_flops "[$inst getName] ($name)"
    }
}

# stacks and spine
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set stacks {left {} right {}}
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend stacks [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "left" : "right"}] $inst
}
set spine_left ""
set spine_right ""
if {[llength [dict get $stacks left]] && [llength [dict get $stacks right]]} {
    set spine_left [tcl::mathfunc::max {*}[lmap inst [dict get $stacks left] {[$inst getBBox] xMax}]]
    set spine_right [tcl::mathfunc::min {*}[lmap inst [dict get $stacks right] {[$inst getBBox] xMin}]]
}

# utilization
# Measured over the rows, since the channels between tiles carry no rows at the top.
# The top's spine is measured alone and without its taps, as make utilization
# measures its start, because its width is frozen and the buffer columns hold only
# port buffers.
set measured [expr {[dict exists $targets utilization_rows] ? [dict get $targets utilization_rows] : "core"}]
set free_area 0.0
set spine_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$measured eq "spine"} {
        if {$spine_left eq "" || [$box xMin] < $spine_left || [$box xMax] > $spine_right} continue
        lappend spine_rows $box
    }
    set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
if {$measured eq "spine"} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set box [$inst getBBox]
        if {$spine_left eq "" || [$box xMin] < $spine_left || [$box xMax] > $spine_right} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {$free_area <= 0} {
    fail utilization "the database has no rows in its $measured"
    set free_area 1.0
}
set utilization [expr {$cell_area / $free_area}]
set start [dict get $targets utilization]
if {[dict exists $targets sizing]} {
    lassign [dict get $targets sizing] sizing_name sizing_value
} else {
    set sizing_name CORE_UTILIZATION
    set sizing_value $start
}
if {![dict exists $flow_settings $sizing_name]} {
    fail utilization "$settings_file sets no $sizing_name (the target is $sizing_value)"
} elseif {![string is double -strict [dict get $flow_settings $sizing_name]]
          || abs([dict get $flow_settings $sizing_name] - $sizing_value) > 1e-6} {
    fail utilization "$settings_file sets $sizing_name to [dict get $flow_settings $sizing_name], the target is $sizing_value"
}
if {$measured eq "spine" && [llength $spine_rows]} {
    set row_left [tcl::mathfunc::min {*}[lmap box $spine_rows {$box xMin}]]
    set row_right [tcl::mathfunc::max {*}[lmap box $spine_rows {$box xMax}]]
    set spine_width [expr {double($row_right - $row_left) / $dbu}]
    if {abs($spine_width - $sizing_value) > 1e-3} {
        fail utilization [format "the spine's rows are %.3f um wide, the target is %s um" $spine_width $sizing_value]
    }
}
set tolerance [dict get $targets utilization_tolerance]
set text [format "%.1f%% of the %s rows (%.1f of %.1f um2), start %.1f%% +- %.1f points" \
    [expr {100 * $utilization}] $measured [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] \
    [expr {100 * $start}] [expr {100 * $tolerance}]]
if {abs($utilization - $start) > $tolerance} { fail utilization $text } else { pass utilization $text }

# strip shape
if {[dict exists $targets aspect]} {
    set aspect [dict get $targets aspect]
    set tolerance [dict get $targets aspect_tolerance]
    foreach {what box} [list die $die core $core] {
        set long [expr {max([$box dx], [$box dy])}]
        set short [expr {min([$box dx], [$box dy])}]
        set ratio [expr {double($long) / $short}]
        set text [format "%s %s x %s um, %.2f:1 against %.1f:1 +- %.0f%%" $what [um [$box dx]] [um [$box dy]] \
            $ratio $aspect [expr {100 * $tolerance}]]
        if {abs($ratio / $aspect - 1.0) > $tolerance || [$box dx] < [$box dy]} { fail shape $text } else { pass shape $text }
    }
}

# macros
set tiles [dict get $targets tiles]
if {[llength $macros] != $tiles} {
    fail macros "[llength $macros] macros placed, the floorplan has $tiles"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "left" : "right"}]
    set orient [dict get $targets ${side}_orient]
    if {![$inst isFixed]} {
        fail macros "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {[$inst getOrient] ne $orient} {
        fail macros "$name in the $side stack is [$inst getOrient], not $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
}
if {$tiles} {
    pass macros "[llength $macros] placed, left [llength [dict get $stacks left]], right [llength [dict get $stacks right]]"
}

# keep-outs and channels
if {$tiles} {
    set channel [expr {round([dict get $targets channel_max] * $dbu)}]
    foreach inst $macros {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            foreach value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
                if {$value > $channel} { fail keepout "[$inst getName] has a halo of [um $value] um" }
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set narrow [expr {min([$box getDX], [$box getDY])}]
        if {$narrow > $channel} {
            fail keepout "placement blockage ([um [$box xMin]] [um [$box yMin]]) is [um $narrow] um wide"
        }
    }
    set all $macros
    for {set i 0} {$i < [llength $all]} {incr i} {
        set a [[lindex $all $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $all]} {incr j} {
            set b [[lindex $all $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail overlap "[[lindex $all $i] getName] overlaps [[lindex $all $j] getName]"
            }
        }
    }
    foreach side {left right} {
        set side_failures $failures
        set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $stacks $side]]
        set widest 0
        for {set i 1} {$i < [llength $stack]} {incr i} {
            set gap [expr {[[[lindex $stack $i] getBBox] yMin] - [[[lindex $stack [expr {$i - 1}]] getBBox] yMax]}]
            set widest [expr {max($widest, $gap)}]
            if {$gap > $channel} {
                fail channel "[um $gap] um between [[lindex $stack [expr {$i - 1}]] getName] and [[lindex $stack $i] getName]"
            }
        }
        foreach inst $stack {
            set box [$inst getBBox]
            set column [expr {$side eq "left" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
            set widest [expr {max($widest, $column)}]
            if {$column > $channel} {
                fail channel "[um $column] um of buffer column beside [$inst getName], outside the $side stack"
            }
        }
        if {$failures == $side_failures} {
            pass channel "$side stack: widest channel or column [um $widest] um"
        }
    }
}

# pin sides and layers
proc pin_sides {bterm} {
    global die top_level
    set sides {}
    set high {}
    set centres {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$box xMin] <= [$die xMin]} { lappend sides left }
            if {[$box xMax] >= [$die xMax]} { lappend sides right }
            if {[$box yMin] <= [$die yMin]} { lappend sides bottom }
            if {[$box yMax] >= [$die yMax]} { lappend sides top }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$layer getName] }
        }
    }
    list [lsort -unique $sides] [lsort -unique $high] $centres
}
set misplaced {}
set high_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    lassign [pin_sides $bterm] sides high centres
    if {[llength $high]} { lappend high_pins "$name on $high" }
    set expected [dict get $targets default_side]
    foreach {pattern side} [dict get $targets pin_sides] {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$expected eq "port"} {
        regexp {^mac(\d+)_} $name -> port
        set tile [$block findInst u_tile_$port]
        if {$tile eq "NULL"} {
            lappend misplaced "$name has no u_tile_$port to face"
            continue
        }
        set box [$tile getBBox]
        set expected [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "left" : "right"}]
        foreach centre $centres {
            lassign $centre x y
            if {$y < [$box yMin] || $y > [$box yMax]} {
                lappend misplaced "$name at y = [um $y] um, not beside u_tile_$port"
                break
            }
        }
    }
    if {$sides ne [list $expected]} {
        lappend misplaced "$name on [expr {[llength $sides] ? $sides : {no edge}}], not $expected"
    } elseif {$expected in {top bottom} && $spine_left ne ""} {
        foreach centre $centres {
            lassign $centre x y
            if {$x < $spine_left || $x > $spine_right} {
                lappend misplaced "$name at x = [um $x] um, not over the spine"
                break
            }
        }
    }
}
if {[llength $misplaced]} {
    fail pins "[llength $misplaced] of $signal_pins pins out of place: [brief $misplaced]"
} else {
    pass pins "$signal_pins pins on their sides[expr {$spine_left ne "" ? ", beside their tiles or over the spine" : ""}]"
}
set layer_failures $failures
if {[llength $high_pins]} {
    fail layers "[llength $high_pins] pins above $top_layer: [brief $high_pins]"
}

# routing layers in the flow settings
set found 0
foreach name {SIGNAL_LAYERS CLOCK_LAYERS MAX_ROUTING_LAYER PIN_LAYER_H PIN_LAYER_V PIN_LAYERS_BOTTOM} {
    if {![dict exists $flow_settings $name]} continue
    incr found
    foreach layer_name [regexp -all -inline {M\d+} [dict get $flow_settings $name]] {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            fail layers "$name names $layer_name, which the kit lacks"
        } elseif {[$layer getRoutingLevel] > $top_level} {
            fail layers "$name = [dict get $flow_settings $name] reaches above $top_layer"
        }
    }
}
if {!$found} {
    fail layers "$settings_file sets no signal or pin layers"
}
set stored [$block getMaxRoutingLayer]
if {$stored > $top_level} {
    fail layers "the database routes signals up to level $stored, above $top_layer"
}
if {$failures == $layer_failures} {
    pass layers "flow settings and pins stay at or below $top_layer"
}

# scan flops
if {[llength $other_flops]} {
    fail scan "[llength $other_flops] flops are not SDFH: [brief $other_flops]"
} else {
    pass scan "[llength $flops] flops, all SDFH"
}

# Follows a net through buffers, inverters, hold cells and clamp gates to the
# next chain element: an SI pin, a block's scan input or a scan output port.
proc chain_next {net} {
    global unstitched
    set found {}
    set seen {}
    set start $net
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net in $seen} continue
        if {$net ne $start && [llength $found]} break
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} { lappend found [list block $iterm] }
            } elseif {[string match SDFH* [$master getName]]} {
                if {$pin eq "SI" && ![dict exists $unstitched [$inst getName]]} { lappend found [list flop $inst] }
            } elseif {[regexp {^(BUF|INV|HB|AND2)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

# The input port that drives a pin through buffers, inverters and clock gates
proc root_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# scan chains
set unstitched {}
foreach inst $flops {
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL" || $si eq [[$inst findITerm D] getNet]} { dict set unstitched [$inst getName] 1 }
}
if {$scan_state eq "swapped"} {
    puts "note scan: chains not checked (CHECK_SCAN=swapped), [dict size $unstitched] of [llength $flops] flops unstitched"
} elseif {[dict size $unstitched] == [llength $flops] && [llength $flops]} {
    fail scan "no chain is stitched (every SI is tied to its own D)"
} else {
    if {[dict size $unstitched]} {
        fail scan "[dict size $unstitched] flops are on no chain: [brief [dict keys $unstitched]]"
    }
    set enable_faults {}
    foreach inst $flops {
        set source [root_port [$inst findITerm SE]]
        if {$source ne "scan_en"} { lappend enable_faults [$inst getName] }
    }
    if {[llength $enable_faults]} {
        fail scan "[llength $enable_faults] flops have SE off scan_en: [brief $enable_faults]"
    }
    set chain_failures $failures
    set on_chain {}
    set chain_clocks [dict get $targets chain_clocks]
    for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
        set expected_clock [lindex $chain_clocks $chain]
        set start [$block findBTerm "scan_in\[$chain\]"]
        if {$start eq "NULL" || [$start getNet] eq "NULL"} {
            fail scan "chain $chain: scan_in\[$chain\] is missing or unconnected"
            continue
        }
        set net [$start getNet]
        set length 0
        set clocks {}
        set crossed {}
        set ending ""
        while {$ending eq ""} {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                set ending [expr {[llength $next] ? "forks into [llength $next] branches" : "ends"}]
                append ending " after $length flops"
                break
            }
            lassign [lindex $next 0] kind object
            switch $kind {
                port {
                    set ending [expr {[$object getName] eq "scan_out\[$chain\]" ? "done" : "reaches [$object getName]"}]
                }
                block {
                    set pin [[$object getMTerm] getName]
                    set exit [[$object getInst] findITerm [string map {scan_in scan_out} $pin]]
                    if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
                        set ending "stops at [[$object getInst] getName]/$pin"
                    } else {
                        lappend clocks [root_port [[$object getInst] findITerm clk_core]]
                        lappend crossed [[$object getInst] getName]/$pin
                        set net [$exit getNet]
                    }
                }
                flop {
                    if {[dict exists $on_chain [$object getName]]} {
                        set ending "meets [$object getName] a second time"
                        break
                    }
                    dict set on_chain [$object getName] $chain
                    incr length
                    lappend clocks [root_port [$object findITerm CLK]]
                    set net [[$object findITerm QN] getNet]
                    if {$net eq "NULL"} { set ending "stops at [$object getName]/QN" }
                }
            }
        }
        set clocks [lsort -unique $clocks]
        if {$ending ne "done"} {
            fail scan "chain $chain from scan_in\[$chain\] $ending"
        } elseif {$clocks ne [list $expected_clock]} {
            fail scan "chain $chain is clocked by [expr {[llength $clocks] ? $clocks : {nothing}}], not $expected_clock alone"
        }
        if {$ending eq "done" && [dict exists $targets chain_blocks]} {
            set expected_block [lindex [dict get $targets chain_blocks] $chain]
            set route [expr {[llength $crossed] ? [join $crossed ", "] : "no block"}]
            if {$expected_block eq "" && ([llength $crossed] || $length == 0)} {
                fail scan "chain $chain runs through $route with $length flops, not through flops of its own level alone"
            } elseif {$expected_block ne "" && ([llength $crossed] != 1 || [lindex $crossed 0] ne $expected_block || $length)} {
                fail scan "chain $chain runs through $route with $length flops, not through $expected_block alone"
            }
        }
    }
    set stray [expr {[llength $flops] - [dict size $on_chain] - [dict size $unstitched]}]
    if {$stray > 0} {
        fail scan "$stray stitched flops are on none of the [llength $chain_clocks] chains"
    }
    if {$failures == $chain_failures} {
        set through ""
        if {[dict exists $targets chain_blocks]} {
            set through ", [llength [lsearch -all -not -exact [dict get $targets chain_blocks] {}]] of them through one block chain each"
        }
        pass scan "[llength $chain_clocks] chains hold [dict size $on_chain] flops$through"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
exit 0
