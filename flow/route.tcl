# Dace-CSG routing
source flow/setup.tcl
open_stage $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set reports $build_dir/reports

# Reserve part of each layer's tracks, more on the crowded lower layers, so that the
# detailed router finds room for pin access next to the macro channels
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Route globally on M2 to M7, and stop on any overflow with the database kept for a look at the congestion
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
    write_db $build_dir/5_1_grt_failed.odb
    error "route: global route failed, congestion in $reports/5_1_congestion.rpt: $message"
}
estimate_parasitics -global_routing
report_slacks route 5_1_grt_before_repair

# Repair slew, setup and hold on global route parasitics, with the scan enable free for the shift paths.
# The margins cover what extraction took back in run R06: 13.4 ps of setup on the worst path, 3 ps of
# hold, and slews that rose past 320 ps on 13 pins that global route had within it.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 15
repair_timing -setup -setup_margin 15 -verbose

# Repair hold at the macro inputs to 10 ps more than elsewhere. In run R05 their hold slack fell
# 7.6 ps from global route to extraction, on the macro clock pins' own wires, against at most 2 ps
# at the registers. The wider margin holds for this repair only.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins [get_pins [$inst getName]/clk]
    }
}
set_clock_uncertainty -hold 18 $macro_clock_pins
repair_timing -hold -hold_margin 4 -verbose
set_clock_uncertainty -hold 8 $macro_clock_pins
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_slacks route 5_1_grt

# Stop before detailed routing when timing is far from met, since routing does not recover it
set limit_ps -50.0
foreach {scene side} {slow max fast min} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
    if {$slack < $limit_ps} {
        write_db $build_dir/5_1_grt_failed.odb
        error [format "route: worst %s slack %.1f ps at %s after global route, below %.0f ps" $side $slack $scene $limit_ps]
    }
}

# Repair antennas by the technology rules
repair_antennas -iterations 3
check_antennas -report_file $reports/5_1_antennas.txt

# Save the global route and its timing
write_guides $build_dir/5_1_route.guide
write_db $build_dir/5_1_grt.odb
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold.txt

# Route in detail on M2 to M7
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_2_antennas.txt
write_db $build_dir/5_2_droute.odb

# Fill every row gap with plain fillers of each threshold flavour, which carry no metal beyond the rails
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Connect every supply pin, fillers included, and check the grid
check_supplies

# Stop on a signal net that has pins but no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    write_db $build_dir/5_route_failed.odb
    error "route: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}

# Save the routed design
write_db $build_dir/5_route.odb
sta::redirect_file_begin $reports/5_route_area.txt
report_design_area
sta::redirect_file_end
report_cell_usage -verbose -file $reports/5_route_cells.txt
puts [exec cat $reports/5_route_area.txt]
