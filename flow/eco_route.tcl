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

# Route the given nets again around every stored wire. Their wires are destroyed and they get guides
# by hand; all other nets keep wires and guides. The router can stop on a net without pin access
# (DRT-1231) that the edit never touched: that net also loses its wires and the route runs again.
# The database must not have been extracted in this session, since extraction drops the router's
# patches from the stored wires.
proc eco_route {names drc_report} {
    set block [ord::get_db_block]
    set rerouted [dict create]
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
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
        if {!$failed} {
            set violations 0
            if {[file exists $drc_report]} {
                set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
            }
            puts "eco_route: [dict size $rerouted] nets routed, $violations router violations left"
            if {$violations > 0} {
                error "eco_route: $violations router violations left, see $drc_report"
            }
            return [dict keys $rerouted]
        }
        if {![regexp {net ([^ ,]+)} $message -> name] || [set net [$block findNet $name]] eq "NULL"} {
            error "eco_route: detailed route failed: $message"
        }
        puts "eco_route: detailed route stopped on net $name, whose wires are destroyed before routing again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        eco_guides $net
        dict set rerouted $name 1
    }
    error "eco_route: detailed route failed six times"
}
