# Hold buffer classes
# Usage: CHECK_DB=build/flow/4_cts.odb [HOLD_LIMIT=N] openroad -no_init -exit scripts/hold_classes.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "hold_classes: set CHECK_DB to an existing database"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Tell a hold buffer by the leaf of its name
proc is_hold {inst} {
    return [string match hold* [lindex [split [$inst getName] /] end]]
}

# Find the pins that a hold buffer's output reaches through other hold buffers
proc hold_sinks {inst} {
    set sinks {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_hold $load]} {
            lappend sinks {*}[hold_sinks $load]
        } else {
            lappend sinks [list $load [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks [list NULL [$bterm getName]]
    }
    return $sinks
}

# Find the first cell driving a hold chain, ahead of every hold buffer
proc chain_driver {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        if {![is_hold $inst]} {
            return [[$inst getMaster] getName]
        }
    }
    error "hold_classes: hold chain deeper than 64 at [$inst getName]"
}

# Classify every hold buffer by the pins it serves
array set count {}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set classes {}
    foreach sink [hold_sinks $inst] {
        lassign $sink load pin
        if {$load eq "NULL"} {
            lappend classes ports
        } elseif {[[$load getMaster] isBlock]} {
            lappend classes macro_inputs
        } elseif {$pin eq "SI"} {
            lappend classes scan_shift
        } elseif {[string match sync* [$load getName]] || [string match *sync*/first_stage* [$load getName]]} {
            lappend classes crossings
        } else {
            lappend classes functional
        }
    }
    set classes [lsort -unique $classes]
    if {[llength $classes] == 0} {
        set classes unloaded
    }
    set key [join $classes +]
    if {[info exists count($key)]} {
        incr count($key)
    } else {
        set count($key) 1
    }
    set driver [chain_driver $inst]
    if {[string match fake* $driver]} {
        set driver macro_outputs
    }
    if {[info exists source($driver)]} {
        incr source($driver)
    } else {
        set source($driver) 1
    }
}

# Report the classes
puts "hold_classes: $total hold buffers in $::env(CHECK_DB)"
foreach key [lsort [array names count]] {
    puts [format "hold_classes: %-28s %6d" $key $count($key)]
}
foreach key [lsort [array names source]] {
    puts [format "hold_classes: driven by %-20s %6d" $key $source($key)]
}

# Hold the count to its target when one is given
if {[info exists ::env(HOLD_LIMIT)]} {
    if {$total > $::env(HOLD_LIMIT)} {
        error "hold_classes: $total hold buffers, over the target of $::env(HOLD_LIMIT)"
    }
    puts "hold_classes: $total hold buffers, within the target of $::env(HOLD_LIMIT)"
}
