# Dace-CSG routed repair, one round. Round 1 repairs the routed design (5_route.odb) into 5_eco_1.odb;
# round 2 runs the same repair on round 1's result into 5_eco.odb, and keeps it as it is when nothing
# misses. A second round is needed because the reroute of round 1 moves slack: on run R14 round 1 left
# hold at -7.5 ps at the fast corner, and a second round on its database gave +1.0 ps.
source flow/setup.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
    set eco_source $build_dir/5_route.odb
    set eco_result $build_dir/5_eco_1.odb
    set eco_tag 5_3_eco
} elseif {$eco_round == 2} {
    set eco_source $build_dir/5_eco_1.odb
    set eco_result $build_dir/5_eco.odb
    set eco_tag 5_4_eco
} else {
    error "eco: round $eco_round is not 1 or 2"
}
puts "eco: round $eco_round, $eco_source to $eco_result"
open_stage $eco_source
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set reports $build_dir/reports

# Extract the routed parasitics, one rule set for both corners
define_process_corner -ext_model_index 0 X
proc extract_routed {tag} {
    global platform build_dir eco_tag
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/${eco_tag}_$tag.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/${eco_tag}_$tag.spef
    }
}

# Find the worst slew at the sinks of a clock net, at the slow corner
proc clock_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [sta::time_ui_sta [get_property $pin slew_max]])}]
    }
    return $worst
}

# Route the changed nets in detail. The router can stop on a net that the repair never touched
# (a broken connection or a pin without access); its wires are then removed and the routing run again.
proc route_changes {} {
    global reports block eco_tag
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $reports/${eco_tag}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
            return
        }
        if {![regexp {net ([^ ,]+)} $message -> name] || [set net [$block findNet $name]] eq "NULL" || [$net getWire] eq "NULL"} {
            error "eco: detailed route failed: $message"
        }
        puts "eco: detailed route stopped on net $name, whose wires are removed before routing again"
        odb::dbWire_destroy [$net getWire]
    }
    error "eco: detailed route failed three times"
}

# Give a changed net new route guides by hand: its pins' routing cells on M1 to M4, and the box around
# all its pins on M2 to M4. A global route in this session would route every net again and change the
# guides of nets that the repair never touched.
proc give_guides {net} {
    global block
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
    if {[llength $boxes] < 2} {
        return
    }
    $net clearGuides
    set x0 [$die xMax]; set y0 [$die yMax]; set x1 0; set y1 0
    foreach box $boxes {
        lassign [gcell_box $xs $ys $die [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        foreach {layer above} {M1 M2 M2 M3 M3 M4 M4 M5} {
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] [odb::new_Rect $bx0 $by0 $bx1 $by1] 0
        }
        set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
    }
    foreach {layer above} {M2 M3 M3 M4 M4 M5} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}

# Widen a box to whole routing cells, one cell more on each side, inside the die
proc gcell_box {xs ys die x0 y0 x1 y1} {
    set gx0 [lindex $xs 0]; set gy0 [lindex $ys 0]
    foreach x $xs { if {$x <= $x0} { set gx0 $x } }
    foreach y $ys { if {$y <= $y0} { set gy0 $y } }
    set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set gx1 [expr {$gx0 + $step * (1 + ($x1 - $gx0) / $step)}]
    set gy1 [expr {$gy0 + $step * (1 + ($y1 - $gy0) / $step)}]
    return [list [expr {max([$die xMin], $gx0 - $step)}] [expr {max([$die yMin], $gy0 - $step)}] \
        [expr {min([$die xMax], $gx1 + $step)}] [expr {min([$die yMax], $gy1 + $step)}]]
}

# Measure the routed design
extract_routed before
report_slacks eco ${eco_tag}_before
report_check_types -max_slew -max_capacitance -violators > $reports/${eco_tag}_before_electrical.txt

# Name a cell's family and its threshold flavour
proc cell_family {master} {
    if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> family flavor]} {
        return [list $family $flavor]
    }
    return [list $master ""]
}

# Read the approved cell list
set handle [open $build_dir/approved_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    set approved($name) 1
}
close $handle

# Find the worst setup slack at the slow corner on every signal pin of each cell
proc cell_slacks {} {
    global cell_slack
    array unset cell_slack
    foreach pin [get_pins -hierarchical *] {
        set port [get_property $pin lib_pin_name]
        if {$port in {CLK GCLK}} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            continue
        }
        set name [get_full_name $pin]
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        if {![info exists cell_slack($inst)] || $slack < $cell_slack($inst)} {
            set cell_slack($inst) $slack
        }
    }
}

# Collect the cells that drive a clock net, which keep their flavour and size
proc clock_cells {} {
    global block
    set cells {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set cells [[$iterm getInst] getName] 1
            }
        }
    }
    return $cells
}

# List the pins that miss their slew limit, from the timer's report
proc slew_violators {} {
    set pins [dict create]
    set count [sta::max_slew_violation_count]
    if {$count == 0} {
        return $pins
    }
    global reports eco_tag
    report_check_types -max_slew -violators > $reports/${eco_tag}_swap_slew.txt
    set handle [open $reports/${eco_tag}_swap_slew.txt]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    if {[dict size $pins] == 0} {
        error "eco: $count slew misses counted, none found in the report"
    }
    return $pins
}

# Swap cells to the next higher threshold flavour where the slow corner's setup slack leaves the
# margin. Each pass reads the slack again; cells on one path can still spend the same slack within a
# pass (on R08 the swaps took setup from +12.9 to -8.9 ps), so every swapped cell whose slack then
# falls under the floor, or whose output misses its slew limit, goes back to its flavour, until none does.
proc swap_flavours {} {
    global block approved cell_slack
    set clock_drivers [clock_cells]
    set swap_floor 10
    set swapped [dict create]
    foreach margin {400 250 150} {
        cell_slacks
        set count 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            lassign [cell_family $master] family flavor
            set higher [dict get {R "" L R SL L "" ""} $flavor]
            if {$higher eq "" || ![info exists cell_slack($name)] || [dict exists $clock_drivers $name]} {
                continue
            }
            set target ${family}_ASAP7_75t_$higher
            if {$cell_slack($name) < $margin || ![info exists approved($target)]} {
                continue
            }
            if {![dict exists $swapped $name]} {
                dict set swapped $name $master
            }
            $inst swapMaster [[ord::get_db] findMaster $target]
            incr count
        }
        puts "eco: $count cells swapped to a higher threshold flavour at a setup slack of $margin ps or more"
    }
    for {set round 1} {$round <= 10} {incr round} {
        cell_slacks
        set slew_pins [slew_violators]
        # A slew miss goes back to the cell that drives the pin, or to a cell one stage ahead of it,
        # whose slower edge the driver passes on
        set suspects [dict create]
        dict for {pin found} $slew_pins {
            set timer_pin [sta::find_pin $pin]
            if {$timer_pin eq "NULL" || $timer_pin eq ""} {
                error "eco: no pin for the slew miss at $pin"
            }
            set load [sta::sta_to_db_inst [$timer_pin instance]]
            set net [[$load findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            dict set suspects [[$driver getInst] getName] 1
            foreach iterm [[$driver getInst] getITerms] {
                set input [$iterm getNet]
                if {[$iterm isOutputSignal] || $input eq "NULL" || [$input isSpecial]} {
                    continue
                }
                set ahead [$input getFirstOutput]
                if {$ahead ne "NULL"} {
                    dict set suspects [[$ahead getInst] getName] 1
                }
            }
        }
        set restored 0
        dict for {name master} $swapped {
            set missing [expr {([info exists cell_slack($name)] && $cell_slack($name) < $swap_floor) || [dict exists $suspects $name]}]
            if {$missing} {
                [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
                dict unset swapped $name
                incr restored
            }
        }
        puts "eco: round $round of the swap check, $restored cells restored to their flavour"
        if {$restored == 0} {
            break
        }
    }
    return [dict size $swapped]
}

# Swap flavours for leakage before any repair. A swap keeps the cell's footprint and pins, so its wires stay.
set swapped [swap_flavours]
report_slacks eco ${eco_tag}_swapped

# Record every cell but the fillers, and its place, before the repair
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Upsize the driver of every clock net whose sinks see more than 60 ps at the slow corner, which
# keeps the clock slew under the 60 ps that the specification sets at the typical corner. On R11's
# extracted design the typical corner read 2.5 to 3 ps under the slow one on the worst clock nets.
set clock_next [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R]
set clock_upsized 0
set clock_weak {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_next $master]} {
        continue
    }
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set slew [clock_sink_slew $net]
    if {$slew > 60e-12} {
        lappend clock_weak [list $inst $master $slew]
    }
}

# Keep the routed design as it is when nothing misses
set missing [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0 || [sta::worst_slack_scene [sta::find_scene fast] min] < 0
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 || [llength $clock_weak] > 0}]
if {!$missing} {
    set change_report [open $reports/${eco_tag}_changes.txt w]
    puts $change_report "swapped $swapped\nadded 0\nresized 0\nmoved 0\nremoved 0\nclock_drivers_upsized 0\nnets_rerouted 0"
    close $change_report
    puts "eco: nothing misses on the routed design, whose wires are kept"
    write_db $eco_result
    report_slacks eco ${eco_tag}_after
    exit
}

# Take the fillers out so that repair cells find room
remove_fillers

# Upsize the weak clock drivers
foreach entry $clock_weak {
    lassign $entry inst master slew
    $inst swapMaster [[ord::get_db] findMaster [dict get $clock_next $master]]
    incr clock_upsized
    puts [format "eco: %s %s to %s, sink slew %.1f ps" [$inst getName] $master [dict get $clock_next $master] [expr {1e12 * $slew}]]
}
puts "eco: $clock_upsized clock drivers upsized"

# Repair slew, capacitance, setup and hold on the extracted parasitics, with the scan enable free.
# The whole-block reroute that follows moves slews and slack: in run R11 it left four pins 1.6 to
# 2 ps over the 320 ps slew limit and took setup from -4.9 to -10.4 ps, so the repair keeps 5% of
# the slew limit and 5 ps of setup in hand.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 2 -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# List what the repair changed and unroute the nets on every changed cell
set added 0
set resized 0
set moved 0
array set touched_net {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    } elseif {![info exists before($name)]} {
        incr added
    } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lindex $before($name) 1] ne [$inst getLocation]} {
        incr moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set touched_net([$net getName]) $net
        }
    }
}
set removed 0
foreach name [array names before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach name [array names touched_net] {
    give_guides $touched_net($name)
}

# Remove every signal wire and route the whole design again on its guides. Routing only the changed
# nets around the kept wires left the detailed router with 0.9 million violations in its first pass
# on R06, in a session of its own and with either new or kept guides.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set change_report [open $reports/${eco_tag}_changes.txt w]
puts $change_report "swapped $swapped"
puts $change_report "added $added"
puts $change_report "resized $resized"
puts $change_report "moved $moved"
puts $change_report "removed $removed"
puts $change_report "clock_drivers_upsized $clock_upsized"
puts $change_report "nets_rerouted [array size touched_net]"
close $change_report
puts "eco: [string map {"\n" ", "} [string trim [exec cat $reports/${eco_tag}_changes.txt]]]"

# Route the changed nets again, and repair antennas once more if the new wires break the rule
route_changes
if {[repair_antennas]} {
    route_changes
}
check_antennas -report_file $reports/${eco_tag}_antennas.txt

# Fill the row gaps again, connect every supply pin and save the repaired design
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
check_supplies
write_db $eco_result

# Measure the repaired design
extract_routed after
report_slacks eco ${eco_tag}_after
report_check_types -max_slew -max_capacitance -violators > $reports/${eco_tag}_after_electrical.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${eco_tag}_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${eco_tag}_hold.txt
