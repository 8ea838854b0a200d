# Loading a saved stage for timing

proc load_stage {stage sdc} {
    foreach name {build_dir top slow_lib kit_dir sram_masters platform_dir dont_use min_routing_layer max_routing_layer} {
        upvar #0 $name $name
    }
    read_liberty $slow_lib
    foreach master $sram_masters {
        read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
    }
    read_db $build_dir/$stage/$top.odb
    read_sdc $sdc
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_dont_use $dont_use
}
