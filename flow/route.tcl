# Routing of sumbawa_cal

source flow/settings.tcl
source flow/scenes.tcl
set_thread_count $thread_count
set out_dir $build_dir/route
file mkdir $out_dir

load_scenes cts
reread_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $cts_clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_pad_sites -right $place_pad_sites

# Ties of the SRAMs' second port
# Some of these pins face the die edge, and their ties come round the macro through the
# margin. Kept below met5, such a wire can be cut by a met5 bridge at the pin, where a route
# over the macro on met5 would break the antenna rule with no room for a diode.
set port1_ties {}
foreach master $sram_masters {
    foreach sram [get_cells -quiet -filter "ref_name == $master" *] {
        foreach pin [get_pins -quiet -of_objects $sram -filter "direction == input"] {
            if {[regexp {(clk|csb|addr)1} [get_name $pin]]} {
                lappend port1_ties [get_full_name [get_nets -of_objects $pin]]
            }
        }
    }
}
set_net_routing -layers met1-met4 [get_nets [lsort -unique $port1_ties]]

# State macro data inputs
# The data pins of the state macros lie on met4 along their faces in the gaps, and the macro's
# LEF gives each a small gate area. A met4 wire along the face breaks the side-area ratio of
# met4, which the layout tool's own antenna check does not apply, so these nets keep below met4
# up to the pin.
set sram_inputs {}
foreach sram [get_cells -quiet -filter "ref_name == $state_master" *] {
    foreach pin [get_pins -quiet -of_objects $sram -filter "direction == input"] {
        if {[string match din0* [get_name $pin]]} {
            lappend sram_inputs [get_full_name [get_nets -of_objects $pin]]
        }
    }
}
set_net_routing -layers $sram_input_layers [get_nets [lsort -unique $sram_inputs]]

# cal_clk trunk from the clock mux
# The two wires from the clock mux to the halves of the die are the longest of the tree. On met5,
# whose least width is 1.6 um, they would carry so much capacitance that their far ends miss the
# slew limit, so they keep to met3 and met4.
# Left to themselves, they give way to other nets: below the store macros the wire to the left
# half went round the crowded met3 tracks, 1,156.6 um for a pins' box of 1,002.1 um, and every
# cal_clk sink on that half came later. A length bound of 5% over the pins' box routes them
# first and keeps them from giving way: that wire then came out at 1,052.1 um, and a bound of 3%
# left it at the same length. The stage stops if a routed wire is more than 8% over its pins'
# box, which leaves room over the router's 5% and stops a detour such as r33's (15%).
source flow/trunk_length.tcl
set trunk_route_factor 1.05
set trunk_check_factor 1.08
dict for {name bound} [trunk_length_bounds $trunk_route_factor] {
    set_net_routing -layers $cts_first_layers -max_length $bound [get_nets $name]
}
set trunk_check_bounds [trunk_length_bounds $trunk_check_factor]

# Global route
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
# The incremental routes below write the same report again, so the first route's is kept apart.
file copy -force $out_dir/congestion.rpt $out_dir/congestion_first.rpt
write_db $out_dir/${top}_global.odb

# Repair on global routes
estimate_parasitics -global_routing
timing_summary $out_dir/timing_global.txt
global_route -start_incremental
repair_design_all_nets
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $grt_hold_margin

# Power recovery
# Cells on paths with setup slack to spare are sized down by the repair's own recovery step, and
# hold is repaired again for what that moved.
proc cell_census {label} {
    set buffers 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[regexp {__(buf|dlygate|clkbuf)_} [$master getName]]} {
            incr buffers
        }
    }
    puts [format "recovery %s: %d buffers, %.0f um2 of cells" $label $buffers $area]
}
cell_census before
repair_timing -recover_power $grt_recover_power
repair_timing -hold -hold_margin $grt_hold_margin
cell_census after
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
timing_summary $out_dir/timing_repaired.txt

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
global_connect
check_placement

# Detailed route
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt
check_trunk_lengths $trunk_check_bounds

# Fill
filler_placement $fill_cells
global_connect
check_placement

write_db $out_dir/$top.odb
write_def $out_dir/$top.def
report_wire_length -summary
