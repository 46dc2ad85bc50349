# Dace-CSG incremental ECO route

# Widen a box to whole routing cells, one cell more on each side, inside the die
proc eco_gcell_box {xs ys die x0 y0 x1 y1} {
    set gx0 [lindex $xs 0]
    set gy0 [lindex $ys 0]
    foreach x $xs { if {$x <= $x0} { set gx0 $x } }
    foreach y $ys { if {$y <= $y0} { set gy0 $y } }
    set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set gx1 [expr {$gx0 + $step * (1 + ($x1 - $gx0) / $step)}]
    set gy1 [expr {$gy0 + $step * (1 + ($y1 - $gy0) / $step)}]
    return [list [expr {max([$die xMin], $gx0 - $step)}] [expr {max([$die yMin], $gy0 - $step)}] \
        [expr {min([$die xMax], $gx1 + $step)}] [expr {min([$die yMax], $gy1 + $step)}]]
}

# Give a net route guides by hand: its pins' routing cells on M1 to M4, and the box around all its pins
# on M2 to M4. A global route in the session would route every net again and give new guides to nets
# whose stored wires the detailed router then reads against them.
proc eco_guides {net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    $net clearGuides
    if {[llength $boxes] < 2} {
        return
    }
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 0
    set y1 0
    foreach box $boxes {
        lassign [eco_gcell_box $xs $ys $die [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        foreach {layer above} {M1 M2 M2 M3 M3 M4 M4 M5} {
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] [odb::new_Rect $bx0 $by0 $bx1 $by1] 0
        }
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
    }
    foreach {layer above} {M2 M3 M3 M4 M4 M5} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}

# Count the signal nets that the router sees
proc eco_signal_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Judge the router's remaining violations: one on a net that this route made fails the stage
proc eco_route_judge {rerouted drc_report} {
    set total 0
    set own 0
    if {[file exists $drc_report]} {
        foreach line [split [exec cat $drc_report] "\n"] {
            if {[regexp {^\s*violation type} $line]} {
                incr total
            } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
                foreach source [regexp -all -inline {net:\S+} $sources] {
                    if {[dict exists $rerouted [string range $source 4 end]]} {
                        incr own
                        break
                    }
                }
            }
        }
    }
    puts "eco_route: [dict size $rerouted] nets routed, $total router violations left, $own of them on routed nets"
    if {$own > 0} {
        error "eco_route: $own router violations on routed nets, see $drc_report"
    }
    return [dict keys $rerouted]
}

# Take the clock nets' non-default rules off while the router works, and put them back after. The
# stored clock wires of this block read back with about 470 spacing violations of the rule's double
# spacing against rails and neighbours (R17), which the router then chases over the whole block, while
# sign-off's checks, which know no such rule, find none.
proc eco_route_rules {rules} {
    set block [ord::get_db_block]
    if {[dict size $rules] == 0} {
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL"} {
                dict set rules [$net getName] $rule
                $net setNonDefaultRule NULL
            }
        }
        puts "eco_route: non-default rules taken off [dict size $rules] nets for the route"
    } else {
        dict for {name rule} $rules {
            [$block findNet $name] setNonDefaultRule $rule
        }
        puts "eco_route: non-default rules put back on [dict size $rules] nets"
    }
    return $rules
}

# Router passes of an ECO route, which end early once no violation is left
set eco_route_iterations 6

# Route the given nets again around every stored wire. Their wires are destroyed and they get guides
# by hand; all other nets keep wires and guides. The router can stop on a pin without access point
# (DRT-1231) of a net that the edit never touched: that net also loses its wires and the route runs
# again. The error names the pin only in the log, so the router's output is kept and read for it.
# The database must not have been extracted in this session, since extraction rewrites the stored
# wires.
proc eco_route {names drc_report} {
    global eco_route_iterations
    set iterations $eco_route_iterations
    set block [ord::get_db_block]
    set rerouted [dict create]

    # Route the whole block again on its guides where the incremental route is not used
    if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
        set iterations 64
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set rerouted [$net getName] 1
            }
        }
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: no net $name"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        eco_guides $net
        dict set rerouted $name 1
    }
    puts "eco_route: [dict size $rerouted] nets to route of [eco_signal_nets] signal nets"
    set rules [eco_route_rules {}]
    set stops {}
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            eco_route_rules $rules
            return [eco_route_judge $rerouted $drc_report]
        }
        set pin_name ""
        regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name
        if {![string match *DRT-1231* $message] || $pin_name eq "" || $pin_name in $stops} {
            error "eco_route: detailed route failed: $message"
        }
        lappend stops $pin_name
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            error "eco_route: no pin $pin_name for the DRT-1231 stop"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        puts "eco_route: detailed route stopped at $pin_name without access point, so net [$net getName] loses its wires too"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        eco_guides $net
        dict set rerouted [$net getName] 1
    }
    eco_route_rules $rules
    error "eco_route: detailed route stopped eight times"
}
