# Timing ECO on the routed database of sumbawa_cal

source flow/settings.tcl
source flow/scenes.tcl
source flow/clock_balance.tcl
set_thread_count $thread_count
set out_dir $build_dir/eco
file mkdir $out_dir

load_scenes route
reread_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $cts_clock_layers

# Timing on extracted parasitics
extract_corners $out_dir
timing_summary $out_dir/timing_routed.txt

# Clock balance and slew on the routed wires
# Routing moves the arrivals that the tree was balanced for at placement, so the trunk drivers
# are sized again on the extracted parasitics, which a new size leaves as they are. Slew and
# load are then repaired on the same parasitics, with the scan inputs' case analysis lifted as
# before. Whatever changed is legalized and routed again.
set leaf_paths {}
foreach inst [$block getInsts] {
    if {[regexp {^cal_clk_leaf_([01]+)$} [$inst getName] -> path]} {
        lappend leaf_paths $path
    }
}
set resized {}
foreach {depth sizes} $eco_balance_steps {
    lappend resized {*}[balance_clock_tree $leaf_paths $depth $sizes]
}
puts "eco: [llength [lsort -unique $resized]] clock drivers resized"
remove_fillers
global_route -start_incremental
repair_design_all_nets
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
extract_corners $out_dir
timing_summary $out_dir/timing_balanced.txt

# Repair
# Only where the routed design misses. The repair extracts at the slow corner alone, so hold
# keeps a margin for the fast corner's lighter wires.
set worst_setup [tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -max -scene [get_name $scene]}]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -min -scene [get_name $scene]}]]
if {$worst_setup < 0 || $worst_hold < 0} {
    repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
        -extract_args [list -ext_model_file [rcx_rules max]]
    check_antennas -report_file $out_dir/antenna.rpt
    extract_corners $out_dir
} else {
    puts "eco: every scene meets setup and hold, nothing to repair"
}

# Slew and load after the last routing
# Detailed routing can lead a net round crowded gcells, far longer than its global route, and a
# buffer sized for the short wire then misses the slew limit (2.18 ns behind a buf_2 in one
# layout). Such nets are repaired on their extracted wires and routed again, until a round
# leaves no fewer than the one before.
set last ""
for {set round 1} {$round <= 3} {incr round} {
    with_output_to_variable violations {
        report_check_types -max_slew -max_capacitance -violators
    }
    set count [regexp -all {VIOLATED} $violations]
    puts "eco: $count slew or load violations after routing, round $round"
    if {$count == 0 || ($last ne "" && $count >= $last)} break
    set last $count
    remove_fillers
    global_route -start_incremental
    repair_design_all_nets
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_corners $out_dir
}
timing_summary $out_dir/timing.txt

write_db $out_dir/$top.odb
write_def $out_dir/$top.def
