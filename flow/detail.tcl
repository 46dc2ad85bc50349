# Dace-CSG repair and detailed placement
source flow/setup.tcl
open_stage $build_dir/3_2_scan.odb
read_constraints constraints/func.sdc

# Free the scan enable while repairing, since a constant net gets neither a port buffer nor a fanout tree
unset_case_analysis [get_ports scan_en]

# Give every constant input a tie cell of its own beside it, since synthesis leaves one tie cell
# for each module and a constant net has no path that timing repair would see
foreach port [list "[lindex $tie_low 0]/[lindex $tie_low 1]" "[lindex $tie_high 0]/[lindex $tie_high 1]"] {
    repair_tie_fanout -separation 0.5 $port
}

# Estimate wire parasitics from the placement
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and long wires from the approved set
buffer_ports -inputs -outputs
repair_design

# Downsize the scan enable's fan-out tree. The enable is constant in both sign-off modes, so only the
# slew limit binds its nets, yet the repair above builds the tree from BUFx16f and BUFx24 (176 of
# them and 62 um2 in run R11, most driving about 50 scan-enable pins). Each goes to a BUFx8 of the
# same flavour, and back where a pin of its net would then see more than 200 ps at the slow corner.
proc scan_enable_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found $inst {*}[scan_enable_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set downsized {}
foreach inst [scan_enable_buffers $scan_enable_net] {
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx(16f|24|12f)_ASAP7_75t_(R|L)$} $master -> drive flavor]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_$flavor]
        lappend downsized [list $inst $master]
    }
}
estimate_parasitics -placement
set restored 0
foreach entry $downsized {
    lassign $entry inst master
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [sta::time_ui_sta [get_property $pin slew_max]])}]
    }
    if {$worst > 200e-12} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "detail: [llength $downsized] scan-enable buffers downsized to BUFx8, $restored restored"
set_case_analysis 0 [get_ports scan_en]

# Legalize and check
detailed_placement
estimate_parasitics -placement
check_placement -verbose
check_supplies

# Save the placed design and its netlist
write_db $build_dir/3_3_place.odb
write_verilog $build_dir/3_place.v

# Report timing at the slow corner in functional mode
set reports $build_dir/reports
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -corner slow -path_delay max -format end -group_path_count 100 > $reports/place_setup_ends.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_tns -max -digits 1 > $reports/place_tns.txt
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Report area, utilization and instance counts
report_design_area
report_design_area > $reports/place_area.txt
report_cell_usage -verbose -file $reports/place_cells.txt
