# Loading a saved stage in every mode at both corners

# Each mode gets a slow and a fast scene. The SRAMs have a typical view only, which serves both
# corners with the derates that the constraints give it.
proc load_scenes {stage {modes ""}} {
    if {$modes eq ""} {
        set modes $::timing_modes
    }
    foreach name {build_dir top slow_lib fast_lib kit_dir sram_masters platform_dir dont_use
            min_routing_layer max_routing_layer} {
        upvar #0 $name $name
    }
    read_liberty $slow_lib
    read_liberty $fast_lib
    set sram_libs {}
    foreach master $sram_masters {
        lappend sram_libs $kit_dir/${master}_TT_1p8V_25C.lib
        read_liberty [lindex $sram_libs end]
    }
    read_db $build_dir/$stage/$top.odb
    foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
        define_scene ${mode}_ss -mode $mode -liberty [concat $slow_lib $sram_libs]
        define_scene ${mode}_ff -mode $mode -liberty [concat $fast_lib $sram_libs]
    }
    set_mode [lindex $modes 0]
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_dont_use $dont_use
}

# The constraints again, once the clock trees stand, so that port budgets count from the mean
# register arrival, with every clock propagated.
proc reread_constraints {{modes ""}} {
    if {$modes eq ""} {
        set modes $::timing_modes
    }
    set ::clock_tree_built 1
    foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
}

# Slew and load repair on every net
# Case analysis holds scan_mode in every mode and scan_en in all but capture, and the repair
# takes a net that never switches as having no slew, which leaves their long trees weak. It runs
# with that lifted, and the constraints are read again after it.
proc repair_design_all_nets {{modes ""}} {
    if {$modes eq ""} {
        set modes $::timing_modes
    }
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports {scan_mode scan_en}]
    }
    set_mode [lindex $modes 0]
    repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
    reread_constraints $modes
}

# Worst setup and hold slack and setup TNS of every scene
proc timing_summary {file} {
    set out [open $file w]
    puts $out [format "%-10s %9s %9s %9s" scene wns_ns tns_ns hold_ns]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set setup [worst_slack -max -scene $name]
        set hold [worst_slack -min -scene $name]
        set tns [total_negative_slack -max -scene $name]
        puts $out [format "%-10s %9.3f %9.3f %9.3f" $name $setup $tns $hold]
    }
    close $out
    puts [exec cat $file]
}

# The kit's extraction rules: max for the slow corner, nom for typical, min for the fast one
proc rcx_rules {kind} {
    return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$kind.calibre
}

# Extracts the routed design once for each corner, writes the parasitics to the folder and
# has each scene read those of its corner.
proc extract_corners {dir {corners {ss max ff min}}} {
    upvar #0 top top
    foreach {corner kind} $corners {
        extract_parasitics -ext_model_file [rcx_rules $kind]
        write_spef $dir/${top}_$corner.spef
    }
    foreach scene [get_scenes] {
        set corner [lindex [split [get_name $scene] _] end]
        if {[file exists $dir/${top}_$corner.spef]} {
            read_spef -corner [get_name $scene] $dir/${top}_$corner.spef
        }
    }
}
