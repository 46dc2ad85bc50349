# Dace-CSG ECO netlist patch
source flow/setup.tcl
foreach name {ECO_START_DB ECO_OLD_SYNTH ECO_NEW_SYNTH ECO_OUT_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_netlist: $name is not set"
    }
}
set start_db $::env(ECO_START_DB)
set out_db $::env(ECO_OUT_DB)
set stem [file rootname $out_db]
set reports $build_dir/reports
file mkdir $reports
puts "eco_netlist: $start_db to $out_db"
open_stage $start_db
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Write the start cells and their output nets for the cone comparison
set inventory ${stem}_inventory.tsv
set handle [open $inventory w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master]} {
        continue
    }
    set fields [list inst [$inst getName] $master]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend fields "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $handle [join $fields \t]
}
close $handle

# Compare the two syntheses and compute the patch
set patch_file ${stem}_patch.tsv
set ::env(ECO_INVENTORY) $inventory
set ::env(ECO_PATCH) $patch_file
set ::env(ECO_WORK) ${stem}_work
file delete $patch_file
if {[catch {exec python3 scripts/eco_cones.py patch >@ stdout 2>@ stderr}]} {
    error "eco_netlist: the cone comparison failed, so the database is left as it is"
}

# Read the approved cell list
set handle [open $build_dir/approved_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    set approved($name) 1
}
close $handle

# Record every start cell and its place
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Connect and disconnect pins through one place, which keeps each touched net's first pin list
array set changed_net {}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc eco_remember {net} {
    global changed_net
    if {![info exists changed_net([$net getName])]} {
        set changed_net([$net getName]) [net_pins $net]
    }
}
proc eco_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        eco_disconnect $iterm
    }
    eco_remember $net
    $iterm connect $net
}
proc eco_disconnect {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        eco_remember $net
        $iterm disconnect
    }
    return $net
}

# Find an approved master, with no SLVT flop or clock gate
proc eco_master {name} {
    global approved db
    if {![info exists approved($name)]} {
        error "eco_netlist: $name is not an approved cell"
    }
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL).*_SL$} $name]} {
        error "eco_netlist: $name is an SLVT flop or clock gate"
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "eco_netlist: no master $name in the libraries"
    }
    return $master
}

# Give the net that a patch reference names, and stop on anything that does not map
proc eco_net {kind reference extra} {
    global block
    switch -- $kind {
        new {
            set net [$block findNet $reference]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $reference]
            }
            return $net
        }
        net {
            set net [$block findNet $reference]
            if {$net eq "NULL"} {
                error "eco_netlist: start net $reference is not in the database"
            }
            return $net
        }
        reg {
            set inst [$block findInst $reference]
            if {$inst eq "NULL"} {
                error "eco_netlist: register $reference is not in the database"
            }
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "eco_netlist: register $reference drives no net"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $reference]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco_netlist: port $reference is not in the database"
            }
            return [$bterm getNet]
        }
        pin {
            set inst [$block findInst $reference]
            if {$inst eq "NULL" || [$inst findITerm $extra] eq "NULL"} {
                error "eco_netlist: pin $reference/$extra is not in the database"
            }
            set iterm [$inst findITerm $extra]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[$inst getName]_$extra"]
                eco_connect $iterm $net
            }
            return $net
        }
    }
    error "eco_netlist: unknown reference kind $kind"
}

# Walk back from a load pin through buffers that feed only it, such as hold buffers, to the pin to rewire
proc eco_head_pin {pin} {
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return $pin
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads != 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $pin
        }
        set pin [[$driver getInst] findITerm A]
    }
}

# Read the patch
set patch_lines {}
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
    lappend patch_lines [split $line \t]
}
close $handle

# Find the module that a hierarchical name lives in, since the timer finds a cell by its module path
proc eco_module {name} {
    global block
    set module [$block getTopModule]
    foreach part [lrange [split $name /] 0 end-1] {
        set child [$module findModInst $part]
        if {$child eq "NULL"} {
            error "eco_netlist: module instance $part of $name is not in the database"
        }
        set module [$child getMaster]
    }
    return $module
}

# Create the new registers and cells
set new_registers {}
set added {}
foreach fields $patch_lines {
    lassign $fields kind name master clock_kind clock_reference
    if {$kind ni {register cell}} {
        continue
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco_netlist: instance $name is already in the database"
    }
    set inst [odb::dbInst_create $block [eco_master $master] $name 0 [eco_module $name]]
    lappend added $inst
    if {$kind eq "register"} {
        lappend new_registers [list $inst $clock_kind $clock_reference]
    }
}
puts "eco_netlist: [llength $new_registers] registers and [expr {[llength $added] - [llength $new_registers]}] cells created"

# Connect the new cells
foreach fields $patch_lines {
    lassign $fields kind name pin reference_kind reference extra
    if {$kind ne "connect"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco_netlist: pin $name/$pin of the patch is not in the database"
    }
    eco_connect [$inst findITerm $pin] [eco_net $reference_kind $reference $extra]
}

# Rewire each changed end point ahead of its hold buffers
set sweep_nets {}
set rewired 0
foreach fields $patch_lines {
    lassign $fields kind target name pin reference_kind reference extra
    if {$kind ne "reconnect"} {
        continue
    }
    set net [eco_net $reference_kind $reference $extra]
    if {$target eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "eco_netlist: output port $name is not in the database"
        }
        set old [$bterm getNet]
        set driver [$old getFirstOutput]
        set head ""
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set head [eco_head_pin [[$driver getInst] findITerm A]]
            lappend sweep_nets [eco_disconnect $head]
            eco_connect $head $net
        } else {
            eco_remember $old
            eco_remember $net
            $bterm disconnect
            $bterm connect $net
            lappend sweep_nets $old
        }
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "eco_netlist: end point $name/$pin is not in the database"
        }
        set head [eco_head_pin [$inst findITerm $pin]]
        lappend sweep_nets [eco_disconnect $head]
        eco_connect $head $net
    }
    incr rewired
}
puts "eco_netlist: $rewired end points rewired"

# Put each rectifying gate on its start net, whose loads move to the gate's output
set inserted 0
foreach fields $patch_lines {
    lassign $fields kind name gate_name output_name
    if {$kind ne "insert"} {
        continue
    }
    set net [$block findNet $name]
    set gate [$block findInst $gate_name]
    set output [$block findNet $output_name]
    if {$net eq "NULL" || $gate eq "NULL" || $output eq "NULL"} {
        error "eco_netlist: rectifying gate $gate_name on net $name does not map to the database"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ne $gate} {
            eco_connect $iterm $output
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            eco_remember $net
            eco_remember $output
            $bterm disconnect
            $bterm connect $output
        }
    }
    eco_connect [$gate findITerm A] $net
    incr inserted
}
puts "eco_netlist: $inserted start nets rectified"

# Remove the start cells left without loads, and those that fed only them
set removed {}
proc eco_sweep {nets} {
    global block removed changed_net before
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$block findNet [$net getName]] eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]] || ![info exists before([$inst getName])]} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set other [$iterm getNet]
                if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
                    set busy 1
                }
            }
        }
        if {$busy} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
                lappend inputs $input
                eco_remember $input
            }
        }
        lappend removed [$inst getName]
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach output $outputs {
            odb::dbNet_destroy $output
        }
        set nets [concat $nets $inputs]
    }
}
eco_sweep $sweep_nets
puts "eco_netlist: [llength $removed] dead start cells removed"

# Find the flop or scan port that drives a net through buffers
proc chain_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {none {}}
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return {none {}}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none {}}
}

# Read the chains: each flop's successor, a flop or the scan output port at a chain end
proc read_chains {} {
    global block successor
    array unset successor
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
            continue
        }
        lassign [chain_source [[$inst findITerm SI] getNet]] kind source
        if {$kind eq "flop"} {
            set successor([$source getName]) [list flop $inst]
        }
    }
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            continue
        }
        lassign [chain_source [$bterm getNet]] kind source
        if {$kind ne "flop"} {
            error "eco_netlist: [$bterm getName] is driven by no flop"
        }
        set successor([$source getName]) [list port $bterm]
    }
}

# Number the chains from their scan inputs: the chain of each flop, and each chain's length and clock
proc number_chains {} {
    global block successor chain_of chain_length chain_clock
    array unset chain_of
    array unset chain_length
    array unset chain_clock
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
            continue
        }
        lassign [chain_source [[$inst findITerm SI] getNet]] kind source
        if {$kind ne "port"} {
            continue
        }
        set chain [$source getName]
        set chain_clock($chain) [clock_root [[$inst findITerm CLK] getNet]]
        set length 0
        set flop $inst
        while {1} {
            set chain_of([$flop getName]) $chain
            incr length
            if {$length > 100000 || ![info exists successor([$flop getName])]} {
                error "eco_netlist: the chain from $chain does not reach a scan output"
            }
            lassign $successor([$flop getName]) kind next
            if {$kind eq "port"} {
                break
            }
            set flop $next
        }
        set chain_length($chain) $length
    }
}

# Count the loads of a net, output ports included
proc sink_count {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        incr count [expr {[$bterm getIoType] ne "INPUT"}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# Take a removed register out of its chain, then out of the database
foreach fields $patch_lines {
    lassign $fields kind name
    if {$kind ne "remove"} {
        continue
    }
    read_chains
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_netlist: register $name to remove is not in the database"
    }
    set output [[$inst findITerm QN] getNet]
    set scan_input [[$inst findITerm SI] getNet]
    if {![info exists successor($name)]} {
        error "eco_netlist: register $name is on no chain"
    }
    lassign $successor($name) next_kind next
    set next_pin [expr {$next_kind eq "port" ? "" : [eco_head_pin [$next findITerm SI]]}]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && $iterm ne $next_pin} {
            error "eco_netlist: register $name to remove still drives [[$iterm getInst] getName]"
        }
    }
    if {$next_kind eq "port"} {
        eco_remember $scan_input
        $next disconnect
        $next connect $scan_input
    } else {
        eco_connect $next_pin $scan_input
    }
    set data [[$inst findITerm D] getNet]
    lappend removed $name
    eco_disconnect [$inst findITerm D]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    eco_sweep [list $data]
}

# Give each new cell a first place at the mean of its connections, repeated so that chains of new cells settle
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
array set place {}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[info exists place([$neighbour getName])]} {
                    lassign $place([$neighbour getName]) x y
                } elseif {[$neighbour isPlaced]} {
                    lassign [pin_place $other] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            set place([$inst getName]) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $added {
    if {![info exists place([$inst getName])]} {
        error "eco_netlist: new cell [$inst getName] has no placed connection"
    }
    lassign $place([$inst getName]) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Tell whether a clock net reaches a port or a clock gate's output through buffers alone
proc clock_origin {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {none {}}
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [list gate [$inst getName]]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return {none {}}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none {}}
}

# Follow a clock net up through buffers and clock gates to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# List the register leaves of the clock tree with their origin, sink count and centre. Leaves of the
# buffers that hang a clock gate or the reset register on a tap are left out, since those are placed for latency.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf_hang_* [[$driver getInst] getName]]} {
        continue
    }
    set flops {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr sinks
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [info exists before([$inst getName])]} {
            lappend flops $inst
        }
    }
    if {![llength $flops]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend leaves [list $net [clock_origin $net] $sinks [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $flops]
}
foreach leaf $leaves {
    set leaf_origin([[lindex $leaf 0] getName]) [lindex $leaf 1]
}
puts "eco_netlist: [llength $leaves] register leaves in the clock tree"

# Hang each new flop on the nearest leaf of its clock that has room. The largest leaves hold 24
# registers and read 50.9 of the 60 ps of clock slew at the typical corner, so a leaf takes a new flop
# only while it has fewer than 20 sinks.
set leaf_room 20
set leaf_report [open ${stem}_leaves.txt w]
set chain_report [open ${stem}_chains.txt w]
foreach entry $new_registers {
    lassign $entry inst clock_kind clock_reference
    lassign [$inst getLocation] x y
    set chosen ""
    set best inf
    foreach leaf $leaves {
        lassign $leaf net origin sinks center_x center_y flops
        if {($clock_kind eq "port" && $origin ne [list port $clock_reference])
                || ($clock_kind eq "gate" && $origin ne [list gate $clock_reference]) || [sink_count $net] >= $leaf_room} {
            continue
        }
        set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set chosen $leaf
        }
    }
    if {$chosen eq ""} {
        error "eco_netlist: no leaf of $clock_kind $clock_reference with fewer than $leaf_room sinks for [$inst getName]"
    }
    set net [lindex $chosen 0]
    set distance $best

    # Pick the chain neighbour: the nearest flop on a chain that is as short as the shortest of its
    # clock, so that the chains stay within one flop of each other, and on a leaf of the same origin.
    # A flop behind another clock gate is clocked up to 25 ps apart at the fast corner, which a shift
    # link turns into a hold miss. A flop of the same leaf counts 20 um nearer, which keeps each chain
    # ordered by leaf where it can.
    read_chains
    number_chains
    set root [clock_root $net]
    set shortest inf
    foreach chain [array names chain_length] {
        if {$chain_clock($chain) eq $root} {
            set shortest [expr {min($shortest, $chain_length($chain))}]
        }
    }
    set nearest ""
    set nearest_score inf
    foreach flop_name [array names chain_of] {
        set chain $chain_of($flop_name)
        if {$chain_clock($chain) ne $root || $chain_length($chain) > $shortest || ![info exists before($flop_name)]} {
            continue
        }
        set flop [$block findInst $flop_name]
        set flop_net [[$flop findITerm CLK] getNet]
        if {![info exists leaf_origin([$flop_net getName])] || $leaf_origin([$flop_net getName]) ne [lindex $chosen 1]} {
            continue
        }
        lassign [$flop getLocation] fx fy
        set score [expr {abs($fx - $x) + abs($fy - $y)}]
        if {[[$flop findITerm CLK] getNet] ne $net} {
            set score [expr {$score + 20 * [$block getDbUnitsPerMicron]}]
        }
        if {$score < $nearest_score} {
            set nearest_score $score
            set nearest $flop
        }
    }
    if {$nearest eq ""} {
        error "eco_netlist: no flop of clock $root on a chain of $shortest flops and a leaf of the same origin for [$inst getName]"
    }

    # Hang the flop on the leaf
    set before_sinks [sink_count $net]
    eco_connect [$inst findITerm CLK] $net
    set line [format "%s leaf %s sinks %d to %d, %.1f um from the leaf's centre" [$inst getName] [$net getName] \
        $before_sinks [expr {$before_sinks + 1}] [expr {$distance / [$block getDbUnitsPerMicron]}]]
    puts $leaf_report $line
    puts "eco_netlist: $line"

    # Join the chain after the neighbour, or before it where the neighbour ends its chain
    set previous $nearest
    if {[lindex $successor([$previous getName]) 0] eq "port"} {
        lassign [chain_source [[$nearest findITerm SI] getNet]] kind source
        if {$kind ne "flop"} {
            error "eco_netlist: the chain of [$nearest getName] holds one flop"
        }
        set previous $source
    }
    set next [lindex $successor([$previous getName]) 1]
    set head [eco_head_pin [$next findITerm SI]]
    eco_connect [$inst findITerm SI] [[$previous findITerm QN] getNet]
    eco_connect [$inst findITerm SE] [[$previous findITerm SE] getNet]
    eco_connect $head [[$inst findITerm QN] getNet]
    set chain $chain_of([$previous getName])
    set leaf_note [expr {[[$previous findITerm CLK] getNet] eq $net ? "on its leaf" : "on leaf [[[$previous findITerm CLK] getNet] getName]"}]
    set line "[$inst getName] on the chain from $chain ($chain_length($chain) to [expr {$chain_length($chain) + 1}] flops)\
        after [$previous getName] ($leaf_note), before [$next getName]"
    puts $chain_report $line
    puts "eco_netlist: $line"
}
close $leaf_report
close $chain_report

# Place the new cells in free sites with every start cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set worst 0
foreach inst $added {
    lassign $place([$inst getName]) x y
    lassign [$inst getLocation] placed_x placed_y
    set worst [expr {max($worst, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco_netlist: new cells placed up to %.1f um from their first place" [expr {double($worst) / [$block getDbUnitsPerMicron]}]]

# Tap each start net that a new cell reads at the repair buffer of that net nearest the cell, since
# a load at the root of a buffered tree, such as the synchronized reset's, slows every branch below it
proc buffered_copies {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found] && [llength $found] < 200} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $found} {
                lappend found $output
            }
        }
    }
    return $found
}
set retapped 0
foreach inst $added {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                || [[$iterm getMTerm] getName] in {SI SE CLK} || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set best $net
        set best_distance inf
        foreach candidate [buffered_copies $net] {
            lassign [[[$candidate getFirstOutput] getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $candidate
            }
        }
        if {$best ne $net} {
            eco_connect $iterm $best
            incr retapped
        }
    }
}
puts "eco_netlist: $retapped pins of new cells moved to a nearer buffer of the same start net"

# Check that no start cell moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} {
        error "eco_netlist: start cell $name moved"
    }
}

# Fill the row gaps again and connect the supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_supplies

# Keep the nets whose pins differ from the start, and stop on one left without a driver or a load
foreach name [array names changed_net] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pins $net] eq $changed_net($name)} {
        unset changed_net($name)
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
    }
    foreach bterm [$net getBTerms] {
        incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
    }
    set loads [sink_count $net]
    if {$drivers != 1 || $loads == 0} {
        error "eco_netlist: net $name has $drivers drivers and $loads loads after the patch"
    }
}

# Write the database, the changed nets and the added and removed cells
write_db $out_db
set handle [open ${stem}_nets.txt w]
puts $handle [join [lsort [array names changed_net]] "\n"]
close $handle
set handle [open ${stem}_added.txt w]
puts $handle [join [lsort [lmap inst $added {$inst getName}]] "\n"]
close $handle
set handle [open ${stem}_removed.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle
set summary [open $reports/[file tail $stem]_changes.txt w]
puts $summary "registers_added [llength $new_registers]"
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "end_points_rewired $rewired"
puts $summary "start_nets_rectified $inserted"
puts $summary "nets_with_changed_pins [array size changed_net]"
close $summary
puts "eco_netlist: [string map {"\n" ", "} [string trim [exec cat $reports/[file tail $stem]_changes.txt]]]"

# Compare the patched netlist with the new synthesis on every patched end point
write_verilog ${stem}.v
set ::env(ECO_PATCHED_NETLIST) ${stem}.v
if {[catch {exec python3 scripts/eco_cones.py check >@ stdout 2>@ stderr}]} {
    error "eco_netlist: the patched netlist does not match the new synthesis"
}
