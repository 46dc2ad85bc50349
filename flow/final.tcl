# Dace-CSG final views
source flow/setup.tcl
set backend_dir [expr {[info exists ::env(BACKEND_BUILD)] ? $::env(BACKEND_BUILD) : "build/backend"}]
open_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$build_dir/5_route.odb"}]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set reports $build_dir/reports

# Connect the supplies once more and check the grid
check_supplies

# Write the database, netlist and DEF ahead of extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_R} $build_dir/6_final.v
write_def $build_dir/6_final.def

# Give KLayout the views with paths from the DEF's folder, since it finds its LEFs from there
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $backend_dir/klayout.lyt --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs \
    --reference-dir $build_dir

# Stream the GDS with the cells' layouts merged in; the fake memories have no layout, so their cells stay empty
set cell_gds [glob $platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=$top -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$backend_dir/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
    >& $build_dir/logs/6_gds.log
puts "final: wrote $build_dir/6_final.gds"

# Draw the floorplan picture for the documents from the DEF
puts [exec klayout -zz -rd def_file=$build_dir/6_final.def -rd lefs=[join [concat $cell_lefs $macro_lefs] " "] \
    -rd png=$reports/6_layout.png -rd width=900 -r flow/layout_image.py]

# Extract the routed parasitics, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $backend_dir/6_final.spef
read_spef -corner slow $backend_dir/6_final.spef
read_spef -corner fast $backend_dir/6_final.spef

# Report timing, clocks, area and cells on the extracted parasitics
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.txt
set summary [open $reports/6_final_summary.txt w]
puts $summary [format "setup_wns_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_fast_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
lassign [::clock_arrival::measure clk_core] name register_pins means
dict for {corner mean} $means {
    puts $summary [format "clk_core_mean_latency_%s_ps %.1f" $corner [expr {1e12 * $mean}]]
}
close $summary
report_clock_skew > $reports/6_final_skew.txt
report_clock_latency > $reports/6_final_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
sta::redirect_file_begin $reports/6_final_area.txt
report_design_area
sta::redirect_file_end
report_cell_usage -verbose -file $reports/6_final_cells.txt
puts [exec cat $reports/6_final_summary.txt $reports/6_final_area.txt]
