# Dace-CSG flow setup

# Locate the design, the build folder and the kit
set top dace_csg
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Name the refused cells, written at build time from the approved set
set dont_use_file $build_dir/dont_use.txt

# List the physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# List the timing views of each corner
set corner_tags {slow SS fast FF typ TT}
foreach {corner tag} $corner_tags {
    set libs($corner) {}
    foreach flavor {RVT LVT SLVT} {
        lappend libs($corner) \
            [lindex [glob $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz] 0] \
            [lindex [glob $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz] 0] \
            [lindex [glob $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz] 0] \
            [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz] 0] \
            [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib] 0]
    }
    lappend libs($corner) {*}$macro_libs
}

# Map flops and ties to LVT
set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib] 0]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Set the floorplan targets
set core_utilization 0.54
set core_aspect 1.6
set site asap7sc7p5t
set pin_order_file flow/pin_order.txt

# Set the layer plan
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}
set block_pin_layer M9
set scan_chains 9

# Keep rows this far from every macro
set row_halo 2.0

# Set the tap rule
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Read the timing views of the slow and fast corners
proc read_timing_views {} {
    global libs
    # Silence the kit's known warning about timing groups on output pins
    suppress_message STA 1212
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Restrict sizing and buffering to the approved set
proc apply_dont_use {} {
    global dont_use_file
    set handle [open $dont_use_file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    if {[llength $names] == 0} {
        error "$dont_use_file is empty"
    }
    set_dont_use $names
}

# Set layer and wire parasitics for estimates
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layer M3
}

# Open a saved stage for the next one
proc open_stage {database} {
    global threads build_dir signal_layers clock_layers
    set_thread_count $threads
    read_timing_views
    read_db $database
    apply_dont_use
    set_parasitics
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Connect supply pins by the stored rules, then stop on any supply pin left off its net or grid
proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not on a supply net of their kind: [lrange $open 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Read the constraints of one mode, with unmatched names as errors
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[regexp {not found|no valid objects} $message]} {
            error "constraint matches nothing: STA-$id $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $sdc} result options]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        return -options $options $result
    }
}

# Read the pin order file into a list of {edge layer from to pins}
proc read_pin_order {path} {
    set handle [open $path]
    set number 0
    set edges {}
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^edge\s+(west|east|north|south)\s+(M[1-7])\s+([0-9.]+(?:um)?)\s+([0-9.]+(?:um)?)$} $line -> edge layer from to]} {
            lappend edges [list $edge $layer $from $to {}]
        } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last] && [llength $edges]} {
            set step [expr {$last >= $first ? 1 : -1}]
            set names [lindex $edges end 4]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$name\[$bit\]"
            }
            lset edges end 4 $names
        } elseif {[regexp {^\w+(\[\d+\])?$} $line] && [llength $edges]} {
            lset edges end 4 [concat [lindex $edges end 4] [list $line]]
        } else {
            close $handle
            error "$path:$number: cannot read '$line'"
        }
    }
    close $handle
    if {![llength $edges]} {
        error "$path: no edge line"
    }
    return $edges
}

# Write the worst slacks and the electrical misses of a step to a summary file and the log
proc report_slacks {stage name} {
    global build_dir
    set path $build_dir/reports/${name}_summary.txt
    set summary [open $path w]
    puts $summary [format "setup_wns_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
    puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    puts $summary [format "hold_wns_fast_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
    puts $summary "slew_violations [sta::max_slew_violation_count]"
    puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
    close $summary
    puts "$stage: $name [string map {"\n" ", "} [string trim [exec cat $path]]]"
}
