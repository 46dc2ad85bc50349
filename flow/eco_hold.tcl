# Dace-CSG ECO hold margin and incremental route
#
# Round 1 takes the patched netlist (7_1_netlist.odb), places the spare clusters, brings hold to the
# repair margin on the start database's parasitics and routes only the changed nets (7_2_hold.odb).
# Round 2 repairs what that route left, on its own extracted parasitics, and keeps the design when
# nothing misses (7_3_repair.odb).
source flow/setup.tcl
source flow/eco_route.tcl
set start_time [clock seconds]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
    set eco_source $build_dir/7_1_netlist.odb
    set eco_tag 7_2_hold
    set eco_spef $::env(ECO_START_SPEF)
    set changed_file $build_dir/7_1_netlist_nets.txt
} elseif {$eco_round == 2} {
    set eco_source $build_dir/7_2_hold.odb
    set eco_tag 7_3_repair
    set eco_spef $build_dir/7_2_hold.spef
    set changed_file ""
} else {
    error "eco_hold: round $eco_round is not 1 or 2"
}
set eco_result $build_dir/$eco_tag.odb
puts "eco_hold: round $eco_round, $eco_source to $eco_result"
open_stage $eco_source
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set reports $build_dir/reports

# Hold margins. The routed result has read 1 to 2 ps below the repair's own figure, and the goal is
# +6 ps at sign-off, so the repair works to 9 ps on the start database's parasitics and to 8 ps on the
# ECO's own extraction. Swaps keep a cell's setup slack above the floor.
set hold_margin [expr {$eco_round == 1 ? 9.0 : 8.0}]
set hold_goal 6.5
set swap_setup_need 40.0
set swap_setup_floor 10.0

# Read the parasitics of the last extraction; nets that the patch changed are estimated by the repair
foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
}
report_slacks eco_hold ${eco_tag}_before

# Record every cell and its place before the changes
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Read the approved cell list
set handle [open $build_dir/approved_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    set approved($name) 1
}
close $handle

# Collect the cells that drive a clock net, which keep their flavour and size
proc clock_cells {} {
    set cells [dict create]
    foreach net [[ord::get_db_block] getNets] {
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

# Find a cell's worst setup slack at the slow corner over its pins, in ps
proc cell_setup_slack {sta_inst} {
    set worst 1e30
    set pins [$sta_inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    $pins finish
    return $worst
}

# Name the next slower flavour of a cell, or nothing
proc slower_flavour {master} {
    global approved
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> family flavour]} {
        return ""
    }
    set next [dict get {R "" L R SL L} $flavour]
    if {$next eq "" || ![info exists approved(${family}_ASAP7_75t_$next)]} {
        return ""
    }
    return ${family}_ASAP7_75t_$next
}

# List the hold endpoints under the margin at the fast corner, with the scan enable free
proc hold_paths {margin} {
    return [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
}

# Swap the launching register and the cells of each hold path under the margin to the next slower
# flavour where their setup slack allows. A swap keeps the footprint and pins, so no wire changes.
# The candidates are read on one timing state and swapped together; cells on one path can then spend
# the same setup slack, so every swapped cell that falls under the floor goes back to its flavour,
# until none does.
proc hold_swaps {margin} {
    global swap_setup_need swap_setup_floor
    set clock_drivers [clock_cells]
    set on_paths [dict create]
    foreach path [hold_paths $margin] {
        set capture [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port] && [sta::sta_to_db_inst [$pin instance]] ne $capture} {
                dict set on_paths [$pin instance] 1
            }
        }
    }

    # Read the setup slack only once every path is read, since a timing query can free the paths
    set candidates [dict create]
    foreach sta_inst [dict keys $on_paths] {
        set inst [sta::sta_to_db_inst $sta_inst]
        set name [$inst getName]
        if {[dict exists $clock_drivers $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        set target [slower_flavour $master]
        if {$target ne "" && [cell_setup_slack $sta_inst] >= $swap_setup_need} {
            dict set candidates $name [list $master $target $sta_inst]
        }
    }
    set swapped [dict create]
    dict for {name entry} $candidates {
        lassign $entry master target sta_inst
        [sta::sta_to_db_inst $sta_inst] swapMaster [[ord::get_db] findMaster $target]
        dict set swapped $name [list $master $sta_inst]
    }
    puts "eco_hold: [dict size $swapped] cells on hold paths swapped to a slower flavour"
    for {set pass 1} {$pass <= 10} {incr pass} {
        set restore {}
        dict for {name entry} $swapped {
            lassign $entry master sta_inst
            if {[cell_setup_slack $sta_inst] < $swap_setup_floor} {
                lappend restore $name
            }
        }
        foreach name $restore {
            lassign [dict get $swapped $name] master sta_inst
            [sta::sta_to_db_inst $sta_inst] swapMaster [[ord::get_db] findMaster $master]
            dict unset swapped $name
        }
        puts "eco_hold: pass $pass of the setup check, [llength $restore] swaps taken back"
        if {[llength $restore] == 0} {
            break
        }
    }
    return [dict size $swapped]
}

# Count the fast-corner hold endpoints under the margin, with the scan enable free as in shift
unset_case_analysis [get_ports scan_en]
set under [llength [hold_paths $hold_margin]]
puts "eco_hold: $under fast-corner hold endpoints under $hold_margin ps before the repair"

# Keep the design as it is in round 2 when nothing misses the goal
set fast_hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
set slow_hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}]
set slow_setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
if {$eco_round == 2 && min($fast_hold, $slow_hold) >= $hold_goal && $slow_setup >= 0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    set_case_analysis 0 [get_ports scan_en]
    set change_report [open $reports/${eco_tag}_changes.txt w]
    puts $change_report "endpoints_under_margin $under\nswapped 0\nadded 0\nremoved 0\nresized 0\nnets_with_changed_pins 0\nnets_rerouted 0"
    close $change_report
    puts "eco_hold: hold $fast_hold ps at FF and $slow_hold ps at SS, setup $slow_setup ps, so the routed design is kept"
    write_db $eco_result
    exit
}

# Take the fillers out so that new cells find room
remove_fillers

# Place the spare clusters in round 1
if {$eco_round == 1} {
    set spare_list $reports/7_2_spares.txt
    set spare_refill 0
    source flow/eco_spares.tcl
}

# Swap flavours first, since a swap changes no wire
set swapped [hold_swaps $hold_margin]
report_slacks eco_hold ${eco_tag}_swapped

# Hold every other cell at its master while the resizer works, since a new size would move a cell
# of release 1.1 off its place; only the ECO's own cells may be sized
set held_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set held_before [$inst getName] 1
    }
}
proc hold_masters {flag} {
    global held_before
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match eco_* $name] && ![dict exists $held_before $name] && ![string match FILLER* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $flag
        }
    }
}

# Repair slew and capacitance on the patched nets, whose cells sit near their connections but whose
# wires cross the block
hold_masters 1
repair_design -slew_margin 5
hold_masters 0

# Buffer the hold paths left under the margin, then mend setup if the buffers took it
repair_timing -hold -hold_margin $hold_margin -verbose
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
    hold_masters 1
    repair_timing -setup -setup_margin 2 -verbose
    hold_masters 0
}
set_case_analysis 0 [get_ports scan_en]
report_slacks eco_hold ${eco_tag}_repaired

# Legalize the new and resized cells only, with the spares where their step put them
set locked {}
foreach inst [$block getInsts] {
    if {([info exists before([$inst getName])] || [string match spare_* [$inst getName]]) && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# List what changed: every net on an added, moved or removed cell, and the nets that the patch changed
set added 0
set resized 0
set moved 0
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        continue
    }
    if {![info exists before($name)]} {
        incr added
    } elseif {[lindex $before($name) 1] ne [$inst getLocation] || [lindex $before($name) 2] ne [$inst getOrient]} {
        incr moved
    } elseif {[lindex $before($name) 0] ne $master} {
        incr resized
        if {[[$inst getMaster] getWidth] == [[[ord::get_db] findMaster [lindex $before($name) 0]] getWidth]} {
            continue
        }
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
set removed 0
foreach name [array names before] {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $before($name) 0]]} {
        incr removed
    }
}
if {$changed_file ne ""} {
    foreach name [split [string trim [exec cat $changed_file]] "\n"] {
        if {$name ne "" && [$block findNet $name] ne "NULL"} {
            dict set changed $name 1
        }
    }
}

# Catch any net with two or more pins and no wire
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set changed [$net getName] 1
    }
}
set changed_pins [dict size $changed]

# Route the changed nets around the stored wires
set route_start [clock seconds]
set rerouted [eco_route [dict keys $changed] $reports/${eco_tag}_drc.rpt]
set route_seconds [expr {[clock seconds] - $route_start}]

# Repair antennas on the new wires, and route the nets that got a diode
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
repair_antennas
set diode_nets [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set diode_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
if {[dict size $diode_nets] > 0} {
    puts "eco_hold: [dict size $diode_nets] nets got antenna diodes"
    set rerouted [lsort -unique [concat $rerouted [eco_route [dict keys $diode_nets] $reports/${eco_tag}_drc.rpt]]]
}
check_antennas -report_file $reports/${eco_tag}_antennas.txt
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_supplies
write_db $eco_result

# Report the round
set handle [open $build_dir/${eco_tag}_nets.txt w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle
set change_report [open $reports/${eco_tag}_changes.txt w]
puts $change_report "endpoints_under_margin $under"
puts $change_report "swapped $swapped"
puts $change_report "added $added"
puts $change_report "removed $removed"
puts $change_report "resized $resized"
puts $change_report "moved $moved"
puts $change_report "nets_with_changed_pins $changed_pins"
puts $change_report "nets_rerouted [llength $rerouted] of [eco_signal_nets]"
puts $change_report "route_seconds $route_seconds"
puts $change_report "round_seconds [expr {[clock seconds] - $start_time}]"
close $change_report
puts "eco_hold: [string map {"\n" ", "} [string trim [exec cat $reports/${eco_tag}_changes.txt]]]"

# Measure the routed round on its own extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$eco_tag.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$eco_tag.spef
}
report_slacks eco_hold ${eco_tag}_after
report_check_types -max_slew -max_capacitance -violators > $reports/${eco_tag}_after_electrical.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${eco_tag}_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${eco_tag}_hold.txt
puts "eco_hold: round $eco_round done in [expr {[clock seconds] - $start_time}] s"
