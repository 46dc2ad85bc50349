# Pin table and pin order check
source flow/setup.tcl
if {![info exists ::env(PIN_TABLE)] || $::env(PIN_TABLE) eq ""} {
    error "pin_table: set PIN_TABLE to the table to write or check"
}
set table_file $::env(PIN_TABLE)
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
    set pin_order_file $::env(PIN_ORDER)
}
set edge_order {west east north south}

# Write the table from a routed database when one is given
if {[info exists ::env(PIN_TABLE_DB)] && $::env(PIN_TABLE_DB) ne ""} {
    puts "pin_table: reading $::env(PIN_TABLE_DB)"
    set_thread_count $threads
    suppress_message STA 1212
    define_corners slow
    foreach lib $libs(slow) {
        read_liberty -corner slow $lib
    }
    read_db $::env(PIN_TABLE_DB)
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]

    # Find each signal pin's edge, layer and center
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
            error "pin_table: $name has [llength $bpins] pins, expected one shape"
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] == [$die xMin]} {
            set edge west
            set along $y
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set along $y
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
            set along $x
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set along $x
        } else {
            error "pin_table: $name is not on the die edge"
        }

        # Take the clock domain from the clock of the arrivals at the port
        set clock none
        set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                if {[regexp {^\d+ \S+ [v^]max (\S+)} [[$paths next] tag] -> found] && $found ne "unclocked"} {
                    set clock $found
                }
            }
            $paths finish
        }
        lappend rows [list $name $edge [[$box getTechLayer] getName] $x $y [string tolower [$bterm getIoType]] $clock \
            [lsearch $edge_order $edge] $along]
    }

    # Write the pins edge by edge, from south to north or from west to east
    set handle [open $table_file w]
    puts $handle "# dace_csg pins, written by scripts/pin_table.tcl from the routed database"
    puts $handle [format "# die %.3f x %.3f um, pin centers in um from the south-west corner, clocks as constrained in the func mode" \
        [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
    puts $handle [format "%-18s %-6s %-6s %9s %9s %-10s %s" pin edge layer x_um y_um direction clock]
    foreach row [lsort -integer -index 7 [lsort -real -index 8 $rows]] {
        lassign $row name edge layer x y direction clock
        puts $handle [format "%-18s %-6s %-6s %9.3f %9.3f %-10s %s" $name $edge $layer $x $y $direction $clock]
    }
    close $handle
    puts "pin_table: wrote [llength $rows] pins to $table_file"
}

# Read the table
puts "pin_table: checking $table_file against $pin_order_file"
if {![file exists $table_file]} {
    error "pin_table: no table $table_file"
}
set handle [open $table_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {![regexp {^# die ([0-9.]+) x ([0-9.]+) um} [lindex $lines 1] -> die_width die_height]} {
    error "pin_table: $table_file has no die size on its second line"
}
array set table {}
foreach line [lrange $lines 3 end] {
    lassign $line name edge layer x y direction clock
    if {[llength $line] != 7 || ![string is double -strict $x] || ![string is double -strict $y]} {
        error "pin_table: cannot read '$line'"
    }
    set table($name) [list $edge $layer $x $y]
}

# Hold every edge of the pin order against the table
set failures 0
set listed {}
foreach entry [read_pin_order $pin_order_file] {
    lassign $entry edge layer from to names
    set side [expr {$edge in {west east} ? $die_height : $die_width}]
    foreach bound {from to} {
        set value [set $bound]
        set $bound [expr {[string match *um $value] ? [string range $value 0 end-2] : $value * $side}]
    }
    set problems {}
    set last -1.0
    foreach name $names {
        lappend listed $name
        if {![info exists table($name)]} {
            lappend problems "$name is not in the table"
            continue
        }
        lassign $table($name) found_edge found_layer x y
        set along [expr {$edge in {west east} ? $y : $x}]
        if {$found_edge ne $edge || $found_layer ne $layer} {
            lappend problems "$name is on the $found_edge edge on $found_layer"
        } elseif {$along < $from || $along > $to} {
            lappend problems [format "%s at %.3f um lies outside %.3f to %.3f um" $name $along $from $to]
        } elseif {$along <= $last} {
            lappend problems [format "%s at %.3f um is out of order" $name $along]
        }
        set last $along
    }
    if {[llength $problems]} {
        incr failures
        puts [format "pin_table: FAIL %-5s %s %.1f to %.1f um, %d of %d pins disagree: %s" \
            $edge $layer $from $to [llength $problems] [llength $names] [join [lrange $problems 0 3] {; }]]
    } else {
        puts [format "pin_table: ok   %-5s %s %.1f to %.1f um, %d pins in order" $edge $layer $from $to [llength $names]]
    }
}

# Every pin in the table must be in the pin order
set unlisted [lmap name [lsort [array names table]] {
    if {$name in $listed} continue
    set name
}]
if {[llength $unlisted]} {
    incr failures
    puts "pin_table: FAIL [llength $unlisted] pins of the table are not in the pin order: [lrange $unlisted 0 9]"
}

# Verdict
if {$failures} {
    puts "pin_table: FAIL, $table_file disagrees with $pin_order_file"
    exit 1
}
puts "pin_table: PASS, [array size table] pins agree with $pin_order_file"
