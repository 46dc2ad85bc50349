# Dace-CSG spare cells

# Tell whether rows cover a window of two rows either side of a point and 3 um either way
proc spare_window_free {grid x y} {
    set row_height [dict get $grid row_height]
    set base [expr {$y - ($y - [lindex [dict get $grid core] 1]) % $row_height}]
    set half [expr {3 * [dict get $grid dbu]}]
    foreach step {-2 -1 0 1 2} {
        set row_y [expr {$base + $step * $row_height}]
        if {![dict exists $grid rows $row_y]} {
            return 0
        }
        set inside 0
        foreach segment [dict get $grid rows $row_y] {
            if {[lindex $segment 0] <= $x - $half && [lindex $segment 1] >= $x + $half} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}

# Measure the free width and height at a point between macros and core edges
proc spare_gaps {grid x y} {
    lassign [dict get $grid core] left low right high
    foreach macro [dict get $grid macros] {
        lassign $macro x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1} {
            if {$x1 <= $x} {
                set left [expr {max($left, $x1)}]
            } elseif {$x0 >= $x} {
                set right [expr {min($right, $x0)}]
            }
        }
        if {$x >= $x0 && $x <= $x1} {
            if {$y1 <= $y} {
                set low [expr {max($low, $y1)}]
            } elseif {$y0 >= $y} {
                set high [expr {min($high, $y0)}]
            }
        }
    }
    return [list [expr {$right - $left}] [expr {$high - $low}]]
}

# List the points of the grid at one offset that lie in the standard-cell area. Channels narrower
# than the channel setting are left out, since they hold the macro pins' hold buffers and the way compares.
proc spare_grid {grid offset_x offset_y} {
    lassign [dict get $grid core] left low right high
    set pitch [dict get $grid pitch]
    set points {}
    for {set y [expr {$low + $offset_y}]} {$y < $high} {incr y $pitch} {
        for {set x [expr {$left + $offset_x}]} {$x < $right} {incr x $pitch} {
            if {![spare_window_free $grid $x $y]} {
                continue
            }
            lassign [spare_gaps $grid $x $y] width height
            if {$width < [dict get $grid channel] || $height < [dict get $grid channel]} {
                continue
            }
            set blocked 0
            foreach box [dict get $grid blockages] {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set blocked 1
                }
            }
            if {!$blocked} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# Check the reach of every cluster, the supplies and dont_touch, then write the spare list and the tie nets
proc check_spares {} {
    global spare_start spare_reach spare_list spare_nets
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far {}
    set worst_move 0.0
    set total_move 0.0
    set worst_reach [dict create]
    dict for {name start} $spare_start {
        lassign $start cluster target_x target_y start_x start_y
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set reach [expr {hypot($center_x - $target_x, $center_y - $target_y) / $dbu}]
        set move [expr {hypot($x - $start_x, $y - $start_y) / $dbu}]
        set worst_move [expr {max($worst_move, $move)}]
        set total_move [expr {$total_move + $move}]
        if {![dict exists $worst_reach $cluster] || $reach > [dict get $worst_reach $cluster]} {
            dict set worst_reach $cluster $reach
        }
        if {$reach > $spare_reach} {
            lappend far [format "%s %.2f um" $name $reach]
        }
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
                error "spares: $name/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
        if {[$inst isDoNotTouch] == [string match SDFH* [[$inst getMaster] getName]]} {
            error "spares: $name has the wrong dont_touch setting"
        }
    }
    if {[llength $far]} {
        error "spares: [llength $far] cells lie more than $spare_reach um from their cluster's target: [join [lrange $far 0 9] {, }]"
    }
    set reaches [dict values $worst_reach]
    puts [format "spares: every cell within %.2f um of its cluster's target (%.2f um for the mean cluster's farthest cell),\
        moved %.2f um at most and %.2f um on average by the legalizer" [tcl::mathfunc::max {*}$reaches] \
        [expr {[tcl::mathop::+ {*}$reaches] / [llength $reaches]}] $worst_move [expr {$total_move / [dict size $spare_start]}]]

    # Write the spare list and the tie nets that must be routed
    file mkdir [file dirname $spare_list]
    set handle [open $spare_list w]
    puts $handle "cluster\tinstance\tmaster\tx_um\ty_um"
    dict for {name start} $spare_start {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f" [lindex $start 0] $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $handle
    set net_list [file join [file dirname $spare_list] spare_nets.txt]
    set handle [open $net_list w]
    puts $handle [join $spare_nets "\n"]
    close $handle
    puts "spares: wrote $spare_list, and the [llength $spare_nets] tie nets to route to $net_list"
}

# Place the spare clusters, in a procedure of its own to keep its names apart from the caller's
proc place_spares {} {
    global build_dir tie_low spare_pitch spare_reach spare_channel spare_kinds spare_legalize spare_refill \
        spare_list spare_start spare_cells spare_nets

    # Set the defaults the caller has not set
    if {![info exists spare_pitch]} {
        set spare_pitch 20.0
    }
    if {![info exists spare_reach]} {
        set spare_reach 5.0
    }
    if {![info exists spare_channel]} {
        set spare_channel 20.0
    }
    if {![info exists spare_legalize]} {
        set spare_legalize 1
    }
    if {![info exists spare_refill]} {
        set spare_refill 1
    }
    if {![info exists spare_list]} {
        set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build_dir/reports/spare_cells.tsv"}]
    }
    if {![info exists spare_kinds]} {
        set spare_kinds {
            inverter_x1 INVx1_ASAP7_75t_R
            inverter_x4 INVx4_ASAP7_75t_R
            buffer_x2 BUFx2_ASAP7_75t_R
            buffer_x4 BUFx4_ASAP7_75t_R
            nand2 NAND2x1_ASAP7_75t_R
            nor2 NOR2x1_ASAP7_75t_R
            aoi21 AOI21x1_ASAP7_75t_R
            aoi22 AOI22x1_ASAP7_75t_R
            oai21 OAI21x1_ASAP7_75t_R
            oai22 OAI22x1_ASAP7_75t_R
            flop SDFHx1_ASAP7_75t_R
        }
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Use the RVT twin of the flow's low tie
    set tie_master [regsub {_ASAP7_75t_[A-Z]+$} [lindex $tie_low 0] _ASAP7_75t_R]
    set tie_pin [lindex $tie_low 1]
    set kinds [concat [list tie $tie_master] $spare_kinds]

    # Stop on a master outside the approved set or of another flavour, before anything changes
    set handle [open $build_dir/approved_cells.txt]
    foreach name [split [string trim [read $handle]] "\n"] {
        set approved($name) 1
    }
    close $handle
    set refused {}
    foreach master [dict values $kinds] {
        if {![info exists approved($master)] || ![string match *_ASAP7_75t_R $master] || [$db findMaster $master] eq "NULL"} {
            lappend refused $master
        }
    }
    if {[llength $refused]} {
        error "spares: not an approved RVT cell of the library: [join $refused {, }]"
    }
    puts "spares: [dict size $kinds] approved RVT cells in each cluster, [join [dict values $kinds] {, }]"

    # Gather the rows, macros and blockages that bound the standard-cell area
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set grid [dict create dbu $dbu pitch [expr {round($spare_pitch * $dbu)}] channel [expr {$spare_channel * $dbu}] \
        row_height [$site getHeight] core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
        rows $rows macros {} blockages {}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend grid macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        dict lappend grid blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Shift the grid by whole microns to the offset that fits the most clusters. On release 1.1 a grid
    # that starts half a pitch from the core corner fits 40 clusters, and the best offset 47.
    set targets {}
    for {set offset_y 0} {$offset_y < [dict get $grid pitch]} {incr offset_y $dbu} {
        for {set offset_x 0} {$offset_x < [dict get $grid pitch]} {incr offset_x $dbu} {
            set points [spare_grid $grid $offset_x $offset_y]
            if {[llength $points] > [llength $targets]} {
                set targets $points
                set best [list [expr {$offset_x / $dbu}] [expr {$offset_y / $dbu}]]
            }
        }
    }
    if {[llength $targets] == 0} {
        error "spares: no point of the grid lies in the standard-cell area"
    }
    puts [format "spares: %d clusters on a %.1f um grid, offset %d %d um from the core corner" \
        [llength $targets] $spare_pitch {*}$best]

    # Create the clusters row by row from the south-west, each with its inputs on its own tie net
    set spare_start [dict create]
    set spare_cells {}
    set spare_nets {}
    set cluster_width 0
    foreach master [dict values $kinds] {
        incr cluster_width [[$db findMaster $master] getWidth]
    }
    set row_height [$site getHeight]
    set index 0
    foreach target $targets {
        lassign $target target_x target_y
        set cluster [format %02d $index]
        set net [odb::dbNet_create $block spare_${cluster}_low]
        if {$net eq "NULL"} {
            error "spares: net spare_${cluster}_low exists already, so the design holds spares"
        }
        lappend spare_nets spare_${cluster}_low

        # Lay the cells in three rows around the target, near where the legalizer will put them
        set base [expr {$target_y - ($target_y - [$core yMin]) % $row_height}]
        set row_start [expr {$target_x - $cluster_width / 6}]
        set row -1
        set x $row_start
        dict for {kind master} $kinds {
            set name spare_${cluster}_$kind
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "spares: instance $name exists already, so the design holds spares"
            }
            if {$kind eq "tie"} {
                [$inst findITerm $tie_pin] connect $net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
            }
            if {$x - $row_start >= $cluster_width / 3 && $row < 1} {
                incr row
                set x $row_start
            }
            set location [list [expr {$x - ($x - [$core xMin]) % [$site getWidth]}] [expr {$base + $row * $row_height}]]
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            dict set spare_start $name [list $cluster $target_x $target_y {*}$location]
            lappend spare_cells $name
            incr x [[$inst getMaster] getWidth]
        }
        incr index
    }
    global_connect
    puts "spares: [llength $spare_cells] cells added, [llength $spare_nets] tie nets created"

    # Keep the gates and ties of the clusters untouched. The flops stay free, since a dont_touch flop
    # stops the clock tree builder (ODB-0370).
    set untouched {}
    foreach name $spare_cells {
        if {![string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
            lappend untouched $name
        }
    }
    set_dont_touch [get_cells $untouched]

    # Leave the spares at their targets when the caller legalizes, and have it run check_spares then
    if {!$spare_legalize} {
        puts "spares: placed at their targets, to be legalized by the caller and checked by check_spares"
        return
    }

    # Take the fillers out so that the spares find free sites
    remove_fillers

    # Legalize the spares alone, with every start cell locked
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spare_start [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "spares: legalized with [llength $locked] start cells locked"

    # Fill the row gaps again unless the caller does
    if {$spare_refill} {
        filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
        global_connect
    }

    # Check the placement and the clusters
    check_placement -verbose
    check_spares
}

place_spares
