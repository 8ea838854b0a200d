# Routing of the changed nets of a metal-only change, every other net held as special wiring

source flow/settings.tcl
set_thread_count $thread_count
set work_dir $::env(METAL_WORK)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}
read_def $work_dir/held.def

# The changed nets stay below the layers that the change must leave as they are.
set_routing_layers -signal $min_routing_layer-$metal_top_layer
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $work_dir/congestion.rpt -verbose
# The router's antenna cure can add diodes, which a change in metal may not, so it is left out
# and the final checks judge the antennas.
detailed_route -top_routing_layer $metal_top_layer -skip_antennas -output_drc $work_dir/drc.rpt -verbose 1
puts "metal: [check_antennas -report_file $work_dir/antenna.rpt] antenna violations on the changed nets"
write_def $work_dir/routed.def
