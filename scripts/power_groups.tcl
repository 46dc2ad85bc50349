# Power by group and unit
# Usage: POWER_DB=6_final.odb POWER_SPEF=TT.spef POWER_ACTIVITY=activity.tcl POWER_SDC=ports.sdc \
#        POWER_LIBS="cells and macro Liberty" [POWER_NETLIST=6_final.v] openroad -no_init -threads 1 -exit scripts/power_groups.tcl
foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_SDC POWER_LIBS} {
    if {![info exists ::env($name)]} {
        error "power_groups: set $name"
    }
}
foreach path [concat $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) $::env(POWER_SDC) $::env(POWER_LIBS)] {
    if {![file exists $path]} {
        error "power_groups: $path does not exist"
    }
}
puts "power_groups: written by scripts/power_groups.tcl"

# Read libraries, database and parasitics
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
if {[info exists ::env(POWER_NETLIST)]} {
    puts "power_groups: netlist $::env(POWER_NETLIST) is not read, the database holds the same connections"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# Apply port loads and the workload activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
# Create the namespace that the sign-off activity script fills
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set scene [sta::cmd_scene]
puts "power_groups: activity from $::env(POWER_ACTIVITY)"

# Unit of an instance from its hierarchy prefix
proc unit_of {name} {
    if {[dict exists $::clocked_plain $name]} {
        return clock_tree
    }
    set top [lindex [split $name /] 0]
    if {$top eq $name} {
        return top_level
    }
    regsub {^engine\[[0-9]+\]\.} $top {} top
    if {[string match ring_* $top]} {
        return ring
    }
    return $top
}

# Rate and duty of a pin
proc pin_activity {pin} {
    lassign [get_property $pin activity] rate duty
    return [list $rate $duty]
}

# Collect registers and clock drivers
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}

# Walk the clock trees from the clock ports to the register and macro pins
set clocked {}
set frontier [get_nets {clk_core clk_ring}]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
            set inst [$pin instance]
            set name [get_full_name $inst]
            if {[dict exists $registers $name] || [dict exists $clocked $name]
                || [string match fake* [get_property $inst ref_name]]} {
                continue
            }
            dict set clocked $name 1
            foreach out [get_pins -quiet -of_objects $inst -filter {direction == output}] {
                lappend next [get_nets -of_objects $out]
            }
        }
    }
    set frontier $next
}
set clocked_plain {}
foreach name [dict keys $clocked] {
    dict set clocked_plain [string map {\\ {}} $name] 1
}
puts "power_groups: [dict size $clocked] cells on the clock trees"

# Classify every instance and add its power
set groups {tree_buffers clock_gates registers combinational hold_buffers macros}
foreach group $groups {
    foreach part {internal switching leakage} {
        set sum($group,$part) 0.0
    }
    set cells($group) 0
}
set units {}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set plain [string map {\\ {}} $name]
    if {[string match fake* $cell]} {
        set group macros
    } elseif {[string match ICG* $cell]} {
        set group clock_gates
    } elseif {[dict exists $registers $name]} {
        set group registers
    } elseif {[dict exists $clocked $name]} {
        set group tree_buffers
    } elseif {[string match hold* [lindex [split $plain /] end]]} {
        set group hold_buffers
    } else {
        set group combinational
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set sum($group,internal) [expr {$sum($group,internal) + $internal}]
    set sum($group,switching) [expr {$sum($group,switching) + $switching}]
    set sum($group,leakage) [expr {$sum($group,leakage) + $leakage}]
    incr cells($group)
    set unit [unit_of $plain]
    dict incr units $unit 0
    if {![info exists unit_power($unit)]} {
        set unit_power($unit) 0.0
        set unit_cells($unit) 0
    }
    set unit_power($unit) [expr {$unit_power($unit) + $total}]
    incr unit_cells($unit)
    set group_of($name) $group
    set power_of($name) [list $internal $switching $leakage]
}

# Report groups in mW
set grand 0.0
foreach group $groups {
    set total [expr {$sum($group,internal) + $sum($group,switching) + $sum($group,leakage)}]
    set grand [expr {$grand + $total}]
    puts [format "GROUP %-14s cells %6d internal %8.3f switching %8.3f leakage %8.4f total %8.3f mW" $group $cells($group) \
        [expr {$sum($group,internal) * 1e3}] [expr {$sum($group,switching) * 1e3}] [expr {$sum($group,leakage) * 1e3}] [expr {$total * 1e3}]]
}
puts [format "TOTAL liberty %.3f mW" [expr {$grand * 1e3}]]

# Report units
foreach unit [lsort [dict keys $units]] {
    puts [format "UNIT %-16s cells %6d total %8.3f mW" $unit $unit_cells($unit) [expr {$unit_power($unit) * 1e3}]]
}

# Report each macro with its enables
foreach inst [sta::network_leaf_instances] {
    if {$group_of([get_full_name $inst]) ne "macros"} {
        continue
    }
    set name [get_full_name $inst]
    set clock_rate 0
    set enable {0 0}
    set write {0 0}
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        if {$port in {clk rclk}} {
            set clock_rate [lindex [pin_activity $pin] 0]
        } elseif {$port in {ce_in ren_in}} {
            set enable [pin_activity $pin]
        } elseif {$port in {we_in wen_in}} {
            set write [pin_activity $pin]
        }
    }
    lassign $power_of($name) internal switching leakage
    puts [format "MACRO %-40s %-18s internal %7.3f switching %7.4f leakage %7.4f mW ce_high %.3f we_high %.3f clk_rate %.4g" \
        [string map {\\ {}} $name] [get_property $inst ref_name] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leakage * 1e3}] [lindex $enable 1] [lindex $write 1] $clock_rate]
}

# Count registers behind each clock gate
proc gated_registers {net depth} {
    set count 0
    foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
        set inst [$pin instance]
        if {[dict exists $::registers [get_full_name $inst]]} {
            incr count
        } elseif {$depth < 16} {
            foreach out [get_pins -quiet -of_objects $inst -filter {direction == output}] {
                incr count [gated_registers [get_nets -of_objects $out] [expr {$depth + 1}]]
            }
        }
    }
    return $count
}

# Report clock gates with register count and open share
set gated 0
set core_rate [lindex [get_property [get_ports clk_core] activity] 0]
foreach inst [sta::network_leaf_instances] {
    if {$group_of([get_full_name $inst]) ne "clock_gates"} {
        continue
    }
    set behind 0
    set open 0
    set enable 0
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "GCLK"} {
            set behind [gated_registers [get_nets -of_objects $pin] 0]
            set open [expr {[lindex [pin_activity $pin] 0] / $core_rate}]
        } elseif {$port eq "ENA"} {
            set enable [lindex [pin_activity $pin] 1]
        }
    }
    incr gated $behind
    puts [format "GATE %-52s registers %5d ena_high %.3f gclk_edges_per_cycle %.3f" [string map {\\ {}} [get_full_name $inst]] $behind $enable $open]
}
puts [format "GATED %d of %d registers" $gated [dict size $registers]]

# Classify hold buffers by the pins they serve, as in hold_classes.tcl
proc hold_class {inst depth} {
    set classes {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter {direction == output}]] -filter {direction == input}] {
        set load [$pin instance]
        set plain [string map {\\ {}} [get_full_name $load]]
        set port [get_property $pin lib_pin_name]
        if {[string match hold* [lindex [split $plain /] end]] && $depth < 64} {
            lappend classes {*}[hold_class $load [expr {$depth + 1}]]
        } elseif {$::group_of([get_full_name $load]) eq "macros"} {
            lappend classes macro_inputs
        } elseif {$port eq "SI"} {
            lappend classes scan_shift
        } elseif {[string match sync* $plain] || [string match *sync*/first_stage* $plain]} {
            lappend classes crossings
        } else {
            lappend classes functional
        }
    }
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter {direction == output}]]]]} {
        lappend classes ports
    }
    return [lsort -unique $classes]
}

# Report hold buffers by class with toggle rate and power
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {$group_of($name) ne "hold_buffers"} {
        continue
    }
    set key [join [hold_class $inst 0] +]
    if {$key eq ""} {
        set key unloaded
    }
    if {![info exists hold_count($key)]} {
        set hold_count($key) 0
        set hold_rate($key) 0.0
        set hold_power($key) 0.0
    }
    incr hold_count($key)
    set output [get_pins -of_objects $inst -filter {direction == output}]
    set hold_rate($key) [expr {$hold_rate($key) + [lindex [pin_activity $output] 0]}]
    set hold_power($key) [expr {$hold_power($key) + [tcl::mathop::+ {*}$power_of($name)]}]
}
foreach key [lsort [array names hold_count]] {
    puts [format "HOLD %-28s buffers %6d toggles_per_cycle %.3f power %.3f mW" $key $hold_count($key) \
        [expr {$hold_rate($key) / $hold_count($key) / $core_rate * 2}] [expr {$hold_power($key) * 1e3}]]
}

# Find enable registers, a flop whose D gate feeds back its own output
foreach reg [dict keys $registers] {
    set inst [get_cells $reg]
    if {$group_of($reg) ne "registers"} {
        continue
    }
    set data [get_pins -quiet -of_objects $inst -filter {lib_pin_name == D}]
    set output [get_pins -quiet -of_objects $inst -filter {direction == output}]
    if {[llength $data] == 0 || [llength $output] == 0} {
        continue
    }
    set own [get_full_name [get_nets -of_objects $output]]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $data] -filter {direction == output}]
    set unit [unit_of [string map {\\ {}} $reg]]
    if {![info exists enable_count($unit)]} {
        set enable_count($unit) 0
        set enable_area($unit) 0.0
        set enable_power($unit) 0.0
        set all_count($unit) 0
    }
    incr all_count($unit)
    if {[llength $driver] != 1} {
        continue
    }
    set gate [$driver instance]
    set gate_cell [get_property $gate ref_name]
    if {![regexp {^(AO|OA|AND|OR|NAND|NOR)} $gate_cell]} {
        continue
    }

    # Follow one inverter on each gate input back to the flop output
    set feedback 0
    foreach input [get_pins -of_objects $gate -filter {direction == input}] {
        set net [get_nets -of_objects $input]
        if {[get_full_name $net] eq $own} {
            set feedback 1
        }
        set source [get_pins -quiet -of_objects $net -filter {direction == output}]
        if {[llength $source] == 1 && [string match INV* [get_property [$source instance] ref_name]]} {
            set back [get_pins -of_objects [$source instance] -filter {direction == input}]
            if {[get_full_name [get_nets -of_objects $back]] eq $own} {
                set feedback 1
            }
        }
    }
    if {!$feedback} {
        continue
    }
    incr enable_count($unit)
    set gate_name [get_full_name $gate]
    set area [expr {[get_property [get_lib_cells -of_objects $inst] area] + [get_property [get_lib_cells -of_objects $gate] area]}]
    set enable_area($unit) [expr {$enable_area($unit) + $area}]
    set enable_power($unit) [expr {$enable_power($unit) + [tcl::mathop::+ {*}$power_of($reg)] + [tcl::mathop::+ {*}$power_of($gate_name)]}]
}
foreach unit [lsort [array names all_count]] {
    puts [format "ENABLE %-16s flops %5d with_feedback_gate %5d area %8.1f um2 power %7.3f mW" $unit $all_count($unit) \
        $enable_count($unit) $enable_area($unit) [expr {$enable_power($unit) * 1e3}]]
}

# Split off clock pin internal power by stopping the clock pins
set register_internal 0.0
set macro_internal 0.0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {$group_of($name) ni {registers macros}} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter {direction == input}] {
        if {[string tolower [get_property $pin lib_pin_name]] in {clk rclk wclk}} {
            sta::set_power_pin_activity $pin 0 0
        }
    }
}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {$group_of($name) eq "registers"} {
        set register_internal [expr {$register_internal + [lindex $power_of($name) 0] - [lindex [sta::instance_power $inst $scene] 0]}]
    } elseif {$group_of($name) eq "macros"} {
        set clock_part [expr {[lindex $power_of($name) 0] - [lindex [sta::instance_power $inst $scene] 0]}]
        set macro_internal [expr {$macro_internal + $clock_part}]
        puts [format "MACRO_CLOCK %-40s clock_pin_internal %7.3f mW" [string map {\\ {}} $name] [expr {$clock_part * 1e3}]]
    }
}
puts [format "CLOCK_PINS registers %.3f macros %.3f mW" [expr {$register_internal * 1e3}] [expr {$macro_internal * 1e3}]]
puts "power_groups: done"
