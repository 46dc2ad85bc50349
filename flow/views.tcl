# Dace-CSG hand-off views
source flow/setup.tcl
set view_db [expr {[info exists ::env(VIEW_DB)] && $::env(VIEW_DB) ne "" ? $::env(VIEW_DB) : "$build_dir/6_final.odb"}]
set views $build_dir/views
set step $::env(VIEW_STEP)
set_thread_count $threads
file mkdir $views

# Read the final database and the timing views of one corner
proc open_corner {corner} {
    global libs view_db views
    if {![info exists libs($corner)]} {
        error "views: flow/setup.tcl has no timing views for corner $corner"
    }
    suppress_message STA 1212
    define_corners $corner
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_db $view_db
    read_parasitics $views/dace_csg.spef
    set ::clock_tree_built 1
}

# Read the SPEF with the divider that it declares, since the flat names hold slashes
proc read_parasitics {spef} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# Write the worst setup and hold slack of every port that is not a clock, in ps
proc write_port_slacks {path} {
    sta::worst_slack_cmd max
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set rows {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || $name in {VDD VSS}} {
            continue
        }
        set values {}
        foreach side {slack_max slack_min} {
            set value [get_property $port $side]
            lappend values [expr {[string is double -strict $value] ? [format %.2f $value] : $value}]
        }
        lappend rows "$name $values"
    }
    set handle [open $path w]
    puts $handle [join [lsort $rows] "\n"]
    close $handle
}

# Check the abstract against the database: outline, every pin on its layer and edge, supply pins and obstructions
proc check_abstract {lef} {
    global block_pin_layer supply_layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $lef]
    set text [read $handle]
    close $handle

    # Check the outline in the abstract
    set die [$block getDieArea]
    set width [format %.3f [expr {double([$die dx]) / $dbu}]]
    set height [format %.3f [expr {double([$die dy]) / $dbu}]]
    set problems {}
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> lef_width lef_height]
        || abs($lef_width - $width) > 1e-6 || abs($lef_height - $height) > 1e-6} {
        lappend problems "outline is not $width x $height um"
    }

    # Check every port's pin, its layer and its place on the die edge
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set quoted [string map {[ \\[ ] \\]} $name]
        if {![regexp "\n  PIN $quoted\n(.*?)\n  END $quoted\n" $text -> body]} {
            lappend problems "no pin $name"
            continue
        }
        set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set rect [format "RECT  %s %s %s %s ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {double($value) / $dbu}
                }]]
                set rect [regsub -all {\.0( |$)} $rect {\1}]
                if {![regexp "LAYER $layer ;" $body] || [string first $rect $body] < 0} {
                    lappend problems "pin $name lacks its $layer shape $rect"
                }
                set on_edge [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]
                    || [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
                if {$supply && $layer ne $block_pin_layer} {
                    lappend problems "supply pin $name on $layer, not $block_pin_layer"
                } elseif {!$supply && !$on_edge} {
                    lappend problems "pin $name is not on the die edge"
                }
            }
        }
        if {$supply} {
            set use [expr {[[$bterm getNet] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
            if {![regexp "USE $use ;" $body] || ![regexp "LAYER $block_pin_layer ;" $body]} {
                lappend problems "supply pin $name is not a $use pin on $block_pin_layer"
            }
        } else {
            incr signal_pins
        }
    }
    foreach net {VDD VSS} {
        if {![regexp "\n  PIN $net\n" $text]} {
            lappend problems "no supply pin $net"
        }
    }

    # Check the obstructions over the outline on every routing layer up to the top supply layer
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
        lappend problems "no obstruction"
        set obstructions ""
    }
    set covered {}
    foreach {match layer rects} [regexp -all -inline {LAYER (\w+) ;\n([^L]*)} $obstructions] {
        foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $rects] {
            if {$x0 == 0 && $y0 == 0 && abs($x1 - $width) < 1e-6 && abs($y1 - $height) < 1e-6} {
                lappend covered $layer
            }
        }
    }
    set top_level [[[ord::get_db_tech] findLayer [lindex $supply_layers end]] getRoutingLevel]
    for {set level 1} {$level <= $top_level} {incr level} {
        set layer [[[ord::get_db_tech] findRoutingLayer $level] getName]
        if {$layer ni $covered} {
            lappend problems "no obstruction over the outline on $layer"
        }
    }
    if {[llength $problems]} {
        foreach problem $problems {
            puts "views: FAIL abstract $problem"
        }
        error "views: $lef fails [llength $problems] checks"
    }
    puts "views: $lef holds the outline $width x $height um, $signal_pins signal pins on the die edge, VDD and VSS on $block_pin_layer and obstructions on M1 to M$top_level"
}

# Check the timing model: every signal port, the supply pins, the register arcs and the clock tree latency
proc check_model {lib} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set problems {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        set pattern [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? "pg_pin" : "pin"}]
        if {![regexp "\\m$pattern\\(\"?[string map {[ \\[ ] \\]} $port]\"?\\)" $text]} {
            lappend problems "no $pattern $port"
        }
    }
    foreach kind {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;" $text]} {
            lappend problems "no $kind arc"
        }
    }
    if {[llength $problems]} {
        foreach problem $problems {
            puts "views: FAIL model $problem"
        }
        error "views: $lib fails [llength $problems] checks"
    }

    # Read the model back in a timer of its own, where any warning counts as a fault
    set script [file rootname $lib].read.tcl
    set handle [open $script w]
    puts $handle "read_liberty [file normalize $lib]"
    puts $handle {puts "model cells [llength [get_lib_cells */*]]"}
    close $handle
    set output [exec sta -no_init -no_splash -exit $script 2>@1]
    file delete $script
    if {![regexp {model cells 1\M} $output] || [regexp {Warning|Error} $output]} {
        error "views: $lib does not read back cleanly: $output"
    }
    puts "views: $lib holds every port, the register arcs and the clock tree latency, and reads back"
}

switch $step {
    layout {
        read_db $view_db
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]

        # Write the abstract, blocking every layer that the block uses over its whole outline
        set lef $views/dace_csg.lef
        write_abstract_lef -bloat_occupied_layers $lef
        check_abstract $lef

        # Sort the masters into logic and physical-only cells; tie cells count as logic
        set physical {}
        array set counts {logic 0 physical 0 macro 0}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr counts(macro)
            } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
                incr counts(physical)
            } else {
                incr counts(logic)
            }
        }
        set physical [lsort -unique $physical]

        # Write the netlist with and without the physical-only cells
        write_verilog $views/dace_csg.v -remove_cells $physical
        write_verilog -include_pwr_gnd $views/dace_csg_physical.v
        puts "views: wrote dace_csg.v with $counts(logic) cells and $counts(macro) macros"
        puts "views: wrote dace_csg_physical.v with $counts(physical) physical-only cells more ([join $physical {, }])"

        # Extract the routed parasitics; ASAP7 has one rule set, which serves every corner
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set raw $views/dace_csg.spef.raw
        write_spef $raw
        if {![file exists $raw]} {
            error "views: the extraction found no routed net in $view_db"
        }
        set handle [open $raw]
        set spef [read $handle]
        close $handle
        file delete $raw
        set nets [regexp -all -line {^\*D_NET } $spef]
        if {$nets == 0} {
            error "views: the extraction found no routed net in $view_db"
        }

        # Declare another divider where a flat name holds a slash, since a reader would look for a module there
        set header [string range $spef 0 [string first "*D_NET" $spef]]
        if {[regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
            regsub -line {^\*DIVIDER /$} $spef {*DIVIDER |} spef
        }
        set handle [open $views/dace_csg.spef w]
        puts -nonewline $handle $spef
        close $handle
        puts "views: wrote dace_csg.spef with $nets nets"
    }

    abstract_check {
        read_db $view_db
        check_abstract $::env(VIEW_LEF)
    }

    model_check {
        read_db $view_db
        check_model $::env(VIEW_LIB)
    }

    sdc {
        set corner $::env(VIEW_CORNER)
        set mode $::env(VIEW_MODE)
        open_corner $corner
        read_constraints constraints/$mode.sdc

        # Take the early and late rising latency at each reference register that the port budgets chose
        sta::worst_slack_cmd max
        foreach key [array names ::clock_arrival::chosen] {
            lassign [split $key ,] clock
            set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
            foreach side {min max} {
                set found [::clock_arrival::edges $vertex rise $side]
                if {![dict exists $found [list $clock $corner rise]]} {
                    error "views: no $side arrival of $clock at [lindex [split $key ,] 1]"
                }
                set latency($clock,$side) [sta::time_sta_ui [dict get $found [list $clock $corner rise]]]
            }
            set reference($clock) [lindex [split $key ,] 1]
        }
        file mkdir $views/sdc
        write_port_slacks $views/sdc/dace_csg_${mode}_$corner.slacks

        # Rewrite the mode's constraints with the latencies as numbers, so that no helper is sourced
        set handle [open constraints/$mode.sdc]
        set lines [split [string trimright [read $handle] "\n"] "\n"]
        close $handle
        set out {}
        array set bound {}
        set skip 0
        foreach line $lines {
            if {$skip} {
                set skip [expr {$line ne "\}"}]
                continue
            }
            if {[regexp {^# Dace-CSG (.*)$} $line -> title]} {
                lappend out "# Dace-CSG $title, $corner corner"
                lappend out "# Written by flow/views.tcl from constraints/$mode.sdc and the final layout"
            } elseif {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
                lappend out {set_propagated_clock [all_clocks]}
                set skip 1
            } elseif {[regexp {^source } $line]} {
                continue
            } elseif {[regexp {^# Count port budgets from the mean clock arrival} $line]} {
                lappend out "# Count port budgets from the mean clock arrival at the registers, added to input delays and taken from output delays"
                foreach clock [lsort [array names reference]] {
                    lappend out [format "# %s arrives %.1f ps early and %.1f ps late at %s" \
                        $clock $latency($clock,min) $latency($clock,max) $reference($clock)]
                }
            } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
                set bound($variable) $clock
            } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (?:(-min|-max) )?(-?[0-9.]+) (.+)$} $line -> command variable side delay objects]} {
                if {![info exists bound($variable)]} {
                    error "views: $mode.sdc uses \$$variable before it is set"
                }
                set clock $bound($variable)
                set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
                foreach limit [expr {$side eq "" ? {-min -max} : $side}] {
                    set value [expr {$delay + $sign * $latency($clock,[string range $limit 1 end])}]
                    lappend out [format "%s -clock %s %s %.2f %s" $command $clock $limit $value $objects]
                }
            } else {
                lappend out $line
            }
        }

        # Stop on anything that still reads outside the repository
        set text [join $out "\n"]
        foreach word {source at_mean_arrival mean_clock_arrival clock_arrival /opt/ \{*\}} {
            if {[string first $word $text] >= 0} {
                error "views: the written $mode constraints still hold '$word'"
            }
        }
        set handle [open $views/sdc/dace_csg_${mode}_$corner.sdc w]
        puts $handle $text
        close $handle
        foreach clock [lsort [array names reference]] {
            puts [format "views: %s %s %s latency %.1f ps early, %.1f ps late" $mode $corner $clock $latency($clock,min) $latency($clock,max)]
        }
        puts "views: wrote sdc/dace_csg_${mode}_$corner.sdc"
    }

    sdc_check {
        set corner $::env(VIEW_CORNER)
        set mode $::env(VIEW_MODE)
        open_corner $corner
        set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views/sdc/dace_csg_${mode}_$corner.sdc"}]
        read_constraints $sdc

        # Compare every port's slack with the one under the constraints as written in the repository
        set written $views/sdc/dace_csg_${mode}_$corner.slacks
        write_port_slacks $written.check
        set handle [open $written]
        set before [split [string trim [read $handle]] "\n"]
        close $handle
        set handle [open $written.check]
        set after [split [string trim [read $handle]] "\n"]
        close $handle
        set differ {}
        foreach old $before new $after {
            lassign $old port old_max old_min
            lassign $new new_port new_max new_min
            foreach a [list $old_max $old_min] b [list $new_max $new_min] {
                if {$port ne $new_port || ($a ne $b && [catch {expr {abs($a - $b) > 0.05}} far] || $a ne $b && $far)} {
                    lappend differ "$port setup and hold slack $old_max and $old_min ps, now $new_max and $new_min ps"
                    break
                }
            }
        }
        if {[llength $differ]} {
            foreach port $differ {
                puts "views: FAIL constraints $port"
            }
            error "views: [llength $differ] ports time differently under $sdc"
        }
        puts "views: $sdc gives the slack of the repository's constraints at all [llength $before] ports"
    }

    liberty {
        set corner $::env(VIEW_CORNER)
        open_corner $corner

        # Leave out the port drivers, since the timing model would count the clock driver into every arc
        set handle [open $views/sdc/dace_csg_func_$corner.sdc]
        set lines [split [read $handle] "\n"]
        close $handle
        set model_sdc $views/liberty/dace_csg_func_${corner}_model.sdc
        file mkdir $views/liberty
        set handle [open $model_sdc w]
        puts $handle [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] "\n"]
        close $handle
        read_constraints $model_sdc

        # Write the model of this corner alone, so that no other corner's delays reach it
        set lib $views/liberty/dace_csg_$corner.lib
        write_timing_model -library_name dace_csg_$corner -cell_name dace_csg $lib

        # Declare the supply pins as power and ground, and give the model the block's outline as its area
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set die [[ord::get_db_block] getDieArea]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
        set edits [regsub {\n(\s*)nom_voltage(\s*): ([0-9.]+);} $text "\n\\1nom_voltage\\2: \\3;\n\\1voltage_map (VDD, \\3);\n\\1voltage_map (VSS, 0);" text]
        foreach {net kind} {VDD primary_power VSS primary_ground} {
            incr edits [regsub "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}" $text \
                "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $kind;\n    }" text]
        }
        incr edits [regsub {\n(\s*)area : [0-9.]+[ ;]*\n} $text "\n\\1area : $area;\n" text]
        if {$edits != 4} {
            error "views: the timing model of $corner does not have the expected supply pins, voltage and area"
        }
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
        check_model $lib
        puts "views: wrote liberty/dace_csg_$corner.lib"
    }

    default {
        error "views: unknown step $step"
    }
}
