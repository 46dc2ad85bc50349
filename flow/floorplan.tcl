# Dace-CSG floorplan
source flow/setup.tcl
set_thread_count $threads

# Read the views and the synthesized netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the functional constraints, which must match the netlist
read_constraints constraints/func.sdc

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Keep the core frozen with the outline at RTL freeze, sized then at 54% starting utilization, 1.6 to 1
# east-west: area = (cell area + macro area) / 0.54, height = sqrt(area / 1.6) on whole rows, width =
# 1.6 x height on whole sites. Sized again from a later netlist, the die would move every pin.
set site_width 0.054
set row_height 0.270
set core_width 210.816
set core_height 131.760
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $build_dir/reports/core_size.txt w]
foreach line [list \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "core_area_um2 %.1f, frozen at RTL freeze for a starting utilization of %.2f" $core_area $core_utilization] \
    [format "core_um %.3f x %.3f" $core_width $core_height] \
    [format "utilization %.4f" $utilization]] {
    puts "floorplan: $line"
    puts $report $line
}
close $report

# Leave a margin for the pins between die and core
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find each macro by its master and the wrapper that holds it
proc find_macro {master_name wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "*${wrapper}/macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name in a wrapper named $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Place a macro at core coordinates, snapped to the site grid
proc put_macro {inst x y orientation} {
    global margin site_width row_height
    set x [expr {$margin + $site_width * round($x / $site_width)}]
    set y [expr {$margin + $row_height * round($y / $row_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-28s %-6s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Measure the macros
set tag_width 16.72
set tag_height 84.0
set queue_width 16.72
set queue_height 42.0
set plru_width 8.36

# Lay the mismatch log, the checker column and the stacked prediction queues from the west
set checker_column 27.0
set queue_halo 3.0
set plru_halo 2.0
set pair_channel 14.0
set plru_channel 5.0
set mlog [find_macro fakeram_256x64 mlog]
set pred0 [find_macro fakeram_256x64 pred0]
set pred1 [find_macro fakeram_256x64 pred1]
set queue_x [expr {$queue_width + $checker_column}]
put_macro $mlog 0 0 MY
put_macro $pred0 $queue_x 0 R0
put_macro $pred1 $queue_x $queue_height R0

# Lay the tag pairs pin edge to pin edge, with the PLRU file between them
set tag0_x [expr {$queue_x + $queue_width + $queue_halo}]
set tag1_x [expr {$tag0_x + $tag_width + $pair_channel}]
set plru_x [expr {$tag1_x + $tag_width + $plru_halo}]
set tag2_x [expr {$plru_x + $plru_width + $plru_channel}]
set tag3_x [expr {$tag2_x + $tag_width + $pair_channel}]
put_macro [find_macro fakeram_256x128 tag0] $tag0_x 0 MY
put_macro [find_macro fakeram_256x128 tag1] $tag1_x 0 R0
put_macro [find_macro fakeregfile_64x64 plru] $plru_x 0 MY
put_macro [find_macro fakeram_256x128 tag2] $tag2_x 0 MY
put_macro [find_macro fakeram_256x128 tag3] $tag3_x 0 R0
set east_column [expr {$core_width - $tag3_x - $tag_width}]
set north_band [expr {$core_height - $tag_height}]
puts [format "floorplan: macro row %.2f um, east column %.2f um, north band %.2f um" \
    [expr {$tag3_x + $tag_width}] $east_column $north_band]
if {$east_column < 25.0} {
    error "the core is too narrow for the macro row: east column $east_column um"
}

# Block the halos between macro sides that carry no logic
proc block_core {x0 y0 x1 y1} {
    global margin
    create_blockage -soft -region [list [expr {$margin + $x0}] [expr {$margin + $y0}] [expr {$margin + $x1}] [expr {$margin + $y1}]]
}
block_core [expr {$queue_x + $queue_width}] 0 $tag0_x [expr {2 * $queue_height}]
block_core [expr {$tag1_x + $tag_width}] 0 $plru_x $tag_height

# Cut the rows around the macros and insert taps, with a tap as the endcap of every row segment,
# so that the short rows beside and above the PLRU file get taps of their own
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 2.0

# Save the floorplan
write_db $build_dir/2_1_floorplan.odb
