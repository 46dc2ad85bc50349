# Dace-CSG clock tree
source flow/setup.tcl
set backend_dir [expr {[info exists ::env(BACKEND_BUILD)] ? $::env(BACKEND_BUILD) : "build/backend"}]
open_stage $backend_dir/3_3_place.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set reports $build_dir/reports

# Take the macro clock pins off the clock ports, so that the tree builder puts no macro tree of its own beside the registers
set macro_clock_pins {}
foreach port {clk_core clk_ring} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_clock_pins [list $iterm $port]
        }
    }
}
foreach entry $macro_clock_pins {
    [lindex $entry 0] disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock ports"

# Take the memory clock gates off the clock ports as well, since each one is timed like the macro pin it drives
set memory_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    foreach iterm [$gated_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend memory_gates $inst
            [$inst findITerm CLK] disconnect
            break
        }
    }
}
puts "cts: [llength $memory_gates] memory clock gates taken off the clock ports"

# Give every clock gate the strongest approved drive, since each one drives the root of a wide subtree
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
    }
}

# Build both trees from approved LVT buffers, with clock wires estimated on M5. Leaf clusters
# take up to 24 registers within 40 um: clustered by the buffers' load limit, the register tree
# of run R11 had 573 leaves of about 8 registers and 650 buffers in all; on R11's placement these
# settings gave 220 buffers, 100 um2 less cell area after the tree and as many hold buffers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -dont_use_dummy_load

# Tell whether a clock net reaches its port through buffers alone, with no clock gate on the way
proc ungated_from_port {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Mark the ungated registers
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [ungated_from_port $net clk_core]} {
        set ungated([$inst getName]) 1
    }
}

# Legalize the tree buffers and measure the tree with propagated clocks
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Upsize every tree buffer whose sinks see more than 60 ps at the slow corner. Left to the routed
# repair, the upsizes moved clock wires after hold was repaired: in run R10 five of them took hold at
# FF from -2.6 to -15.6 ps. In the routing stage the new footprints stop the repair (EST-0104).
set clock_next [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_R]
set clock_upsized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_next $master]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [sta::time_ui_sta [get_property $pin slew_max]])}]
        }
    }
    if {$worst > 60e-12} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $clock_next $master]]
        incr clock_upsized
        puts [format "cts: %s %s to %s, sink slew %.1f ps" [$inst getName] $master [dict get $clock_next $master] [expr {1e12 * $worst}]]
    }
}
puts "cts: $clock_upsized tree buffers upsized"
detailed_placement
estimate_parasitics -placement

# Give the worst slow-corner slew, in seconds, at the sinks of a net, and tell whether a register is among them
proc sink_slew {net} {
    set worst 0.0
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [sta::time_ui_sta [get_property $pin slew_max]])}]
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    return [list $worst $registers]
}

# Split a clock net between its driver and a copy of it: the sinks go to the nearer of the two
# sinks farthest apart, and each buffer moves to the centre of its half. Both buffers hang on the
# driver's input net, so the registers keep their level in the tree.
set split_count 0
proc split_clock_net {net} {
    global block split_count
    set driver [[$net getFirstOutput] getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] < 2} {
        return 0
    }
    set far -1
    foreach first $sinks {
        foreach second $sinks {
            set d [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
            if {$d > $far} {
                set far $d
                set seeds [list [lrange $first 1 2] [lrange $second 1 2]]
            }
        }
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        set halves [list {} {}]
        foreach sink $sinks {
            lassign $sink iterm x y
            set d0 [expr {abs($x - [lindex $seeds 0 0]) + abs($y - [lindex $seeds 0 1])}]
            set d1 [expr {abs($x - [lindex $seeds 1 0]) + abs($y - [lindex $seeds 1 1])}]
            lset halves [expr {$d1 < $d0}] [concat [lindex $halves [expr {$d1 < $d0}]] [list $sink]]
        }
        if {[llength [lindex $halves 0]] == 0 || [llength [lindex $halves 1]] == 0} {
            return 0
        }
        set seeds {}
        foreach half $halves {
            set sx 0; set sy 0
            foreach sink $half {
                set sx [expr {$sx + [lindex $sink 1]}]
                set sy [expr {$sy + [lindex $sink 2]}]
            }
            lappend seeds [list [expr {$sx / [llength $half]}] [expr {$sy / [llength $half]}]]
        }
    }
    set name "clkbuf_split_$split_count"
    incr split_count
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink [lindex $halves 1] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $driver setLocation {*}[lindex $seeds 0]
    $copy setLocation {*}[lindex $seeds 1]
    $copy setPlacementStatus PLACED
    return 1
}

# Split the register clock nets whose sinks still see more than 40 ps at the slow corner once their
# driver is upsized. The distance, not the drive, set those slews: in run R11 a BUFx24 clocked nine
# registers up to 80 um away, and its sinks saw 96.6 ps at the typical corner after routing against
# the 60 ps that the specification allows. The estimate here reads low: a leaf of 24 registers in
# run R12 read 43.9 ps at the slow corner here and 60.1 ps at the typical corner once routed.
for {set round 1} {$round <= 3} {incr round} {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [sink_slew $net] worst registers
        if {$registers > 0 && $worst > 40e-12 && [split_clock_net $net]} {
            puts [format "cts: clock net %s split in round %d, sink slew %.1f ps" [$net getName] $round [expr {1e12 * $worst}]]
            incr split
        }
    }
    if {$split == 0} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $split_count clock nets split"

# Give the slow-corner latency of a clock pin, in seconds
proc slow_latency {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [dict get $times clk_core slow]
}

# Map the database instances to the timer's
foreach cell [get_cells *] {
    set timer_cell([[sta::sta_to_db_inst $cell] getName]) $cell
}

# Take the mean latency of the ungated core registers
lassign [::clock_arrival::measure clk_core] name register_pins means
set total 0.0
set count 0
dict for {pin corners} $register_pins {
    set register_name [[sta::sta_to_db_inst [$pin instance]] getName]
    set register_latency($register_name) [dict get $corners slow]
    if {[info exists ungated($register_name)]} {
        set total [expr {$total + [dict get $corners slow]}]
        incr count
    }
}
set register_mean [expr {$total / $count}]
puts [format "cts: mean latency of %d ungated core registers %.1f ps" $count [expr {1e12 * $register_mean}]]

# List the ungated buffer outputs of the core tree, where a clock gate can hang
set taps {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [ungated_from_port $net clk_core]} {
        lassign [$inst getLocation] x y
        set output [$timer_cell([$inst getName]) find_pin Y]
        lappend taps [list $net $x $y [slow_latency $output]]
    }
}

# Find the tap within reach, in database units, whose latency comes closest to the target
proc closest_tap {taps place_x place_y reach target} {
    set best [list NULL 0.0]
    set best_error inf
    foreach tap $taps {
        lassign $tap net x y latency
        if {abs($x - $place_x) + abs($y - $place_y) > $reach} {
            continue
        }
        set error [expr {abs($latency - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $latency]
        }
    }
    return $best
}

# Drive each macro clock pin from a buffer of its own, fed from the tap that clocks the macro
# 80 ps ahead of the registers at the slow corner. The fake memories want 50 ps of hold on every
# input, which an early clock covers without buffers, and their read paths gain the same time.
set macro_early 80e-12
set macro_buffer_delay 20e-12
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $macro_clock_pins {
    lassign $entry iterm port
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target [expr {$register_mean - $macro_early - $macro_buffer_delay}]
    lassign [closest_tap $taps $pin_x $pin_y 80000 $target] best_net best_latency
    if {$best_net eq "NULL"} {
        error "cts: no ungated tap within 80 um of [$macro getName]/[[$iterm getMTerm] getName]"
    }
    set name "clkbuf_macro_[string map {/ _ \\ {} [ _ ] _} [$macro getName]]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {max([$box xMin] - 3000, [[$block getCoreArea] xMin])}] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s on its own buffer from %s at %.1f ps, target %.1f ps" [$macro getName] \
        [[$iterm getMTerm] getName] [$best_net getName] [expr {1e12 * $best_latency}] [expr {1e12 * $target}]]
}

# Hang a clock gate on a tap through a buffer of its own, placed at the tap's driver. Hung directly,
# a gate's pin and its wire (up to 100 um) loaded taps high in the tree and made every register below
# them late: in trial R09, leaves under two such taps were clocked up to 100 ps after the others, and
# 409 endpoints missed hold by up to 58 ps before repair.
set hang_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set hang_delay 20e-12
set hang_count 0
proc hang_on_tap {clock_pin tap_net} {
    global block hang_buffer hang_count
    set driver [[$tap_net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set name "clkbuf_hang_$hang_count"
    incr hang_count
    set buffer [odb::dbInst_create $block $hang_buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
    }
    $clock_pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Feed each memory clock gate from the tap that clocks its macro 80 ps ahead of the registers, less
# the gate's own delay and its hang buffer's
set gate_delay 25e-12
foreach inst $memory_gates {
    lassign [$inst getLocation] gate_x gate_y
    set target [expr {$register_mean - $macro_early - $gate_delay - $hang_delay}]
    lassign [closest_tap $taps $gate_x $gate_y 80000 $target] best_net best_latency
    if {$best_net eq "NULL"} {
        error "cts: no ungated tap within 80 um of [$inst getName]"
    }
    hang_on_tap [$inst findITerm CLK] $best_net
    puts [format "cts: memory gate %s from %s at %.1f ps, target %.1f ps" [$inst getName] [$best_net getName] \
        [expr {1e12 * $best_latency}] [expr {1e12 * $target}]]
}
global_connect

# Find the registers that a clock gate's output reaches through buffers
proc gated_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend found [$inst getName]
        } elseif {[string match BUF* $master]} {
            lappend found {*}[gated_registers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Move each core clock gate to the ungated tap whose latency, plus the gate's own subtree,
# lands its registers on the mean of the others, because the tree builder clocks gated branches
# about 200 ps early and every shift path from them then needs hold buffers
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$inst in $memory_gates || ![ungated_from_port [$clock_pin getNet] clk_core]} {
        continue
    }
    set gate_latency [slow_latency [$timer_cell([$inst getName]) find_pin CLK]]
    set total 0.0
    set registers [gated_registers [[$inst findITerm GCLK] getNet]]
    foreach register $registers {
        set total [expr {$total + $register_latency($register)}]
    }
    set insertion [expr {$total / [llength $registers] - $gate_latency}]
    set target [expr {$register_mean - $insertion - $hang_delay}]
    lassign [$inst getLocation] gate_x gate_y
    lassign [closest_tap $taps $gate_x $gate_y 60000 $target] best_net best_latency
    if {$best_net eq "NULL"} {
        error "cts: no ungated tap within 60 um of [$inst getName]"
    }
    hang_on_tap $clock_pin $best_net
    puts [format "cts: %s moved from %.1f to %.1f ps on %s, subtree %.1f ps, %d registers" [$inst getName] \
        [expr {1e12 * $gate_latency}] [expr {1e12 * $best_latency}] [$best_net getName] [expr {1e12 * $insertion}] [llength $registers]]
}

# Clock the synchronized core reset's register 35 ps ahead of the mean, through a buffer of its own.
# Its fan-out reaches every register with a synchronous reset through up to nine buffers, and in
# run R11 it set the worst setup slack (-10.4 ps into the per-ID state of the arbiter, whose gated
# clock came 45 ps early). The register also drives the valid outputs, so the 35 ps stay inside
# the 55.5 ps that the specification allows between port registers.
set reset_early 35e-12
set reset_registers {}
foreach inst [$block getInsts] {
    if {[string match {core_reset_sync/q$*} [$inst getName]]} {
        lappend reset_registers $inst
    }
}
if {[llength $reset_registers] != 1} {
    error "cts: expected one synchronized core reset register, found [llength $reset_registers]"
}
set reset_register [lindex $reset_registers 0]
lassign [$reset_register getLocation] reset_x reset_y
set target [expr {$register_mean - $reset_early - $hang_delay}]
lassign [closest_tap $taps $reset_x $reset_y 60000 $target] best_net best_latency
if {$best_net eq "NULL"} {
    error "cts: no ungated tap within 60 um of [$reset_register getName]"
}
hang_on_tap [$reset_register findITerm CLK] $best_net
global_connect
puts [format "cts: %s from %s at %.1f ps, target %.1f ps" [$reset_register getName] [$best_net getName] \
    [expr {1e12 * $best_latency}] [expr {1e12 * $target}]]

# Measure every register's fast-corner latency on the tree as built, gates moved
estimate_parasitics -placement
set fast_latency [dict create]
foreach clock {clk_core clk_ring} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
        dict set fast_latency [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners fast]
    }
}

# Find the flop or port that drives a net through buffers
proc chain_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Read the chains back from the scan inputs
set successor [dict create]
set heads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [chain_source [[$inst findITerm SI] getNet]]
    if {$source eq "port"} {
        lappend heads $inst
    } elseif {$source ne "NULL"} {
        dict set successor [$source getName] $inst
    } else {
        error "cts: scan input of [$inst getName] comes from no flop or port"
    }
}
if {[llength $heads] != $scan_chains} {
    error "cts: found [llength $heads] chain heads, the plan has $scan_chains"
}

# Give the distance between two instances in database units
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Order each chain again by clock leaf, latest leaf first, so that a shift path never runs from an early clock
# into a later one. The next leaf is the nearest of those within 5 ps of the latest left, and each leaf's flops
# follow nearest first. The first and last flops stay, so the scan ports and the chain end keep their flops.
set leaf_tolerance 5e-12
set relinked 0
foreach head $heads {
    set chain [list $head]
    while {[dict exists $successor [[lindex $chain end] getName]]} {
        lappend chain [dict get $successor [[lindex $chain end] getName]]
    }
    set first [lindex $chain 0]
    set last [lindex $chain end]
    array unset leaf_flops
    array unset leaf_latency
    foreach inst [lrange $chain 1 end-1] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lappend leaf_flops($leaf) $inst
        lappend leaf_latency($leaf) [dict get $fast_latency [$inst getName]]
    }
    set leaves {}
    foreach leaf [array names leaf_flops] {
        lappend leaves [list $leaf [expr {[tcl::mathop::+ {*}$leaf_latency($leaf)] / [llength $leaf_latency($leaf)]}]]
    }
    set order [list $first]
    while {[llength $leaves]} {
        set leaves [lsort -real -decreasing -index 1 $leaves]
        set latest [lindex $leaves 0 1]
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $leaves] && [lindex $leaves $i 1] >= $latest - $leaf_tolerance} {incr i} {
            foreach inst $leaf_flops([lindex $leaves $i 0]) {
                set d [distance [lindex $order end] $inst]
                if {$d < $best_distance} {
                    set best_distance $d
                    set best $i
                }
            }
        }
        set pending $leaf_flops([lindex $leaves $best 0])
        set leaves [lreplace $leaves $best $best]
        while {[llength $pending]} {
            set nearest 0
            set nearest_distance inf
            for {set i 0} {$i < [llength $pending]} {incr i} {
                set d [distance [lindex $order end] [lindex $pending $i]]
                if {$d < $nearest_distance} {
                    set nearest_distance $d
                    set nearest $i
                }
            }
            lappend order [lindex $pending $nearest]
            set pending [lreplace $pending $nearest $nearest]
        }
    }
    lappend order $last
    if {[llength $order] != [llength $chain]} {
        error "cts: chain from [$first getName] lost flops while ordering"
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
        set output [[lindex $order [expr {$i - 1}]] findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[[lindex $order [expr {$i - 1}]] getId]"]
            $output connect $net
        }
        set input [[lindex $order $i] findITerm SI]
        $input disconnect
        $input connect $net
        incr relinked
    }
    puts "cts: chain from [$first getName] ordered again, [llength $chain] flops, [llength [array names leaf_flops]] clock leaves"
}
puts "cts: $relinked scan links made again"

# Remove the tree buffers left without loads
for {set removed 1} {$removed} {} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
estimate_parasitics -placement

# Record the tree before repair
report_clock_skew > $reports/4_cts_skew_tree.txt
report_clock_latency > $reports/4_cts_latency_tree.txt

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Free the scan enable while repairing, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair setup, then hold, which the fast corner sets. The constraints already carry 8 ps of hold
# uncertainty, so the repair adds only 2 ps, and the routed repair takes what extraction moves.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 2 -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize and check
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

# Save the tree
write_db $build_dir/4_cts.odb

# Report timing, clocks, area and cells
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
set summary [open $reports/4_cts_summary.txt w]
puts $summary [format "setup_wns_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_fast_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
close $summary
puts [exec cat $reports/4_cts_summary.txt]
report_clock_skew > $reports/4_cts_skew.txt
report_clock_latency > $reports/4_cts_latency.txt
sta::redirect_file_begin $reports/4_cts_area.txt
report_design_area
sta::redirect_file_end
report_cell_usage -verbose -file $reports/4_cts_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
puts [exec cat $reports/4_cts_skew.txt $reports/4_cts_area.txt]
