# Clock latency by sink group
# Usage: CHECK_DB=6_final.odb CHECK_SPEF=6_final.spef openroad -no_init -exit scripts/clock_groups.tcl
source flow/setup.tcl
foreach name {CHECK_DB CHECK_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "clock_groups: set $name to an existing file"
    }
}
read_timing_views
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
}
set block [ord::get_db_block]

# Time the design once, so that every clock pin has its arrivals
report_worst_slack -max

# Name the group of a clock pin by the clock gate or port above it
proc sink_group {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "clock_groups: no clock source within 40 levels of [[$iterm getInst] getName]"
}

# Collect the latency of every register and macro clock pin at both corners
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        set kind register
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set group "[sink_group $iterm] $kind"
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict size $times] == 0} {
            lappend unclocked [$inst getName]
            continue
        }
        set clock [lindex [dict keys $times] 0]
        foreach corner {slow fast} {
            lappend latency($group,$corner) [expr {1e12 * [dict get $times $clock $corner]}]
        }
        set groups($group) 1
    }
}

# Report count, spread and mean of each group
if {[info exists unclocked]} {
    puts "clock_groups: [llength $unclocked] sinks without a clock arrival, first [lrange $unclocked 0 4]"
}
puts [format "clock_groups: %-58s %6s %22s %22s" group sinks "SS min/mean/max ps" "FF min/mean/max ps"]
foreach group [lsort [array names groups]] {
    set line [format "clock_groups: %-58s %6d" $group [llength $latency($group,slow)]]
    foreach corner {slow fast} {
        set values $latency($group,$corner)
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        append line [format " %6.1f/%6.1f/%6.1f" [tcl::mathfunc::min {*}$values] \
            [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    puts $line
}
