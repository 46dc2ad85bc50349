# Dace-CSG scan insertion
source flow/setup.tcl
open_stage $build_dir/3_1_gplace.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Sort each flop into the domain of its clock
set flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L)$}
foreach clock {clk_core clk_ring} {
    set domain($clock) {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
            lappend domain($clock) $inst
        }
    }
}

# Stop on a register that has no scan twin or no single clock
set flops {}
set foreign {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![regexp $flop_pattern [$master getName]]} {
        lappend foreign "[$inst getName] ([$master getName])"
        continue
    }
    set count [expr {($inst in $domain(clk_core)) + ($inst in $domain(clk_ring))}]
    if {$count != 1} {
        lappend foreign "[$inst getName] (clocked by $count of the two clocks)"
    }
    lappend flops $inst
}
if {[llength $foreign]} {
    error "scan: [llength $foreign] registers cannot be scanned: [lrange $foreign 0 9]"
}
puts "scan: [llength $domain(clk_core)] flops on clk_core, [llength $domain(clk_ring)] on clk_ring"

# Find the source of a net through buffers and inverters
proc net_source {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none {}}
}

# Mark synchronizer first stages, whose data comes from a port or the other clock
set first_stages {}
foreach {clock other} {clk_core clk_ring clk_ring clk_core} {
    foreach inst $domain($clock) {
        lassign [net_source [[$inst findITerm D] getNet]] kind source
        # The reset synchronizers take their port through the synchronous reset gate, so know them by name too
        if {($kind eq "port" && ![string match scan_* $source]) || ($kind eq "inst" && $source in $domain($other))
                || [string match *sync*/first_stage* [$inst getName]]} {
            lappend first_stages $inst
        }
    }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# Order flops into a U: up the west half, down the east half, so both ends face the south edge
proc order_chain {insts} {
    set points {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
    return [lmap point [concat $west $east] {lindex $point 0}]
}

# Cut the core flops into eight strips of equal count from west to east
set core_points {}
foreach inst $domain(clk_core) {
    set box [$inst getBBox]
    lappend core_points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set core_sorted [lmap point [lsort -integer -index 1 $core_points] {lindex $point 0}]
set core_count [llength $core_sorted]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $core_count / 8}]
    set last [expr {($chain + 1) * $core_count / 8 - 1}]
    lappend chains [order_chain [lrange $core_sorted $first $last]]
}
lappend chains [order_chain $domain(clk_ring)]
if {[llength $chains] != $scan_chains} {
    error "scan: built [llength $chains] chains, the plan has $scan_chains"
}

# End no chain on a synchronizer's first stage
set index 0
foreach chain $chains {
    for {set position [expr {[llength $chain] - 1}]} {$position > 0} {incr position -1} {
        if {[lindex $chain $position] ni $first_stages} {
            break
        }
    }
    if {$position == 0} {
        error "scan: chain $index holds only synchronizer first stages"
    }
    set tail [lindex $chain $position]
    set chain [concat [lreplace $chain $position $position] [list $tail]]
    lset chains $index $chain
    incr index
}

# Replace every flop by its SDFH twin under the same name and place
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
foreach inst $flops {
    set name [$inst getName]
    regexp $flop_pattern [[$inst getMaster] getName] -> drive flavor
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus PLACED
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set replaced($name) $scan_flop
}

# Stitch each chain from its scan input to its scan output
set index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach old $chain {
        set flop $replaced([$old getName])
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$flop getId]"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $previous
    set clock [expr {$index < 8 ? "clk_core" : "clk_ring"}]
    puts "scan: chain $index on $clock, [llength $chain] flops, from scan_in\[$index\] to scan_out\[$index\]"
    incr index
}

# Remove the ties and buffers that drove the scan outputs
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [$block getInsts] {
        if {![regexp {^(TIELO|TIEHI|BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set used 1
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}

# Connect the new flops to the supplies and save
check_supplies
write_db $build_dir/3_2_scan.odb
