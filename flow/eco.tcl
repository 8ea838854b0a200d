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
# Routing moves the arrivals that the tree was balanced for at placement, so the leaf and trunk
# drivers are sized again on the extracted parasitics, which a new size leaves as they are. Slew and
# load are then repaired on the same parasitics, with the scan inputs' case analysis lifted as
# before. Whatever changed is legalized and routed again.
set leaf_paths {}
foreach inst [$block getInsts] {
    if {[regexp {^cal_clk_leaf_([01]+_[0-9]+)$} [$inst getName] -> path]} {
        lappend leaf_paths $path
    }
}
remove_fillers
global_route -start_incremental
set resized {}
foreach {depth sizes} $eco_balance_steps {
    lappend resized {*}[balance_clock_tree $leaf_paths $depth $sizes $eco_balance_slew_limit]
}
puts "eco: [llength [lsort -unique $resized]] clock drivers resized"
# On the routed wires each leaf then takes the head size and the delay pad behind its head that
# bring its latest sink nearest the target: the latest of the leaves' fastest arrivals, that is
# of each leaf with its fastest head and no pad. A head's new size loads the trunk net that its
# siblings share, which moved the leaves of one trunk node by up to 35 ps in a trial; a second
# pass made the latest sink later, so the passes are set in the settings.
set lag {}
foreach key $leaf_paths {
    dict set lag $key [expr {[tcl::mathfunc::max {*}[sink_arrivals [leaf_net $key]]] - [clock_arrival [leaf_pin $key]]}]
}
set fastest [fastest_leaves $leaf_paths $cts_leaf_sizes $lag]
set target [tcl::mathfunc::max {*}[dict values $fastest]]
puts [format "eco: leaf trim target %.3f ns, the latest of the leaves' fastest arrivals" $target]
for {set pass 1} {$pass <= $eco_trim_passes} {incr pass} {
    lassign [trim_leaves $leaf_paths $target $eco_trim_overshoot $eco_trim_tolerance $cts_leaf_sizes \
        $eco_trim_pads $cts_balance_slew_limit $lag $out_dir/leaf_trim_$pass.tsv] changed pads
    lassign [sink_spread $leaf_paths] earliest latest mean
    puts [format "cal_clk sinks after leaf trim %d (%d leaves changed, %d pads): %.3f to %.3f ns, mean %.3f" \
        $pass $changed $pads $earliest $latest $mean]
}
set lifted [lift_early_leaves $leaf_paths $target $eco_lift_margin $eco_trim_overshoot $eco_leaf_buffers \
    $eco_lift_slew_limit $lag]
lassign [sink_spread $leaf_paths] earliest latest mean
puts [format "cal_clk sinks after %d early leaves took weaker leaf buffers: %.3f to %.3f ns, mean %.3f" \
    $lifted $earliest $latest $mean]
repair_design_all_nets
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
extract_corners $out_dir

# The leaves that came out late on their routed wires take faster pads or heads, and are routed
# again. Every later routing round moves the leaves a little too (up to 0.03 ns in one layout), so
# this is done once more at the end.
proc correct_late_leaves {stage {margin 0.0}} {
    global leaf_paths target eco_trim_overshoot eco_trim_pads cts_leaf_sizes out_dir fill_cells
    global eco_lift_margin eco_leaf_buffers eco_lift_slew_limit cts_balance_slew_limit
    set lag {}
    foreach key $leaf_paths {
        dict set lag $key [expr {[tcl::mathfunc::max {*}[sink_arrivals [leaf_net $key]]] - [clock_arrival [leaf_pin $key]]}]
    }
    lassign [sink_spread $leaf_paths] earliest latest mean
    puts [format "cal_clk sinks %s: %.3f to %.3f ns, mean %.3f" $stage $earliest $latest $mean]
    set corrected [correct_leaves $leaf_paths $target $eco_trim_overshoot $eco_trim_pads $cts_leaf_sizes $lag \
        $cts_balance_slew_limit $margin]
    lassign [sink_spread $leaf_paths] earliest latest mean
    puts [format "cal_clk sinks after %d late leaves were changed: %.3f to %.3f ns, mean %.3f" $corrected $earliest $latest $mean]
    set lifted [lift_early_leaves $leaf_paths $target $eco_lift_margin $eco_trim_overshoot $eco_leaf_buffers \
        $eco_lift_slew_limit $lag]
    lassign [sink_spread $leaf_paths] earliest latest mean
    puts [format "cal_clk sinks after %d leaf buffers were sized: %.3f to %.3f ns, mean %.3f" $lifted $earliest $latest $mean]
    incr corrected $lifted
    if {$corrected} {
        remove_fillers
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $out_dir/drc.rpt -verbose 1
        filler_placement $fill_cells
        global_connect
        extract_corners $out_dir
    }
    return $corrected
}
correct_late_leaves "on the routed pads"
timing_summary $out_dir/timing_balanced.txt

# Slew and load after the last routing
# Detailed routing can lead a net round crowded gcells, far longer than its global route, and a
# buffer sized for the short wire then misses the slew limit (2.18 ns behind a buf_2 in one
# layout). Such nets are repaired on their extracted wires and routed again, until a round
# leaves no fewer than the one before.
# The check holds the slews to 0.47 ns, since the sign-off's extraction read one net 7% slower
# than this one. At 0.45 ns the rounds touched so many nets that routing ended with violations.
set last ""
for {set round 1} {$round <= 3} {incr round} {
    foreach mode $timing_modes {
        set_mode $mode
        set_max_transition $eco_slew_limit [current_design]
    }
    set_mode func_a
    with_output_to_variable violations {
        report_check_types -max_slew -max_capacitance -violators
    }
    reread_constraints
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

# Drivers near the slew limit
# The sign-off's extraction read the wire of an rc_in repeater 18% slower than this one (0.5345
# against 0.453 ns), past what the rounds above allow for. Each driver whose loads see more than
# the repairs' own target of 0.45 ns takes the next larger size of its cell, which adds no cell
# and leaves the others where they stand. At 0.42 ns that sized up 329 drivers, and the routing
# that followed left a new net over the limit.
foreach mode $timing_modes {
    set_mode $mode
    set_max_transition $eco_size_slew_limit [current_design]
}
set_mode func_a
with_output_to_variable violations {
    report_check_types -max_slew -violators
}
reread_constraints
set drivers {}
foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $violations] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] == 1} {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
}
set resized {}
foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} continue
    foreach step [lrange $eco_size_steps [expr {[lsearch $eco_size_steps $size] + 1}] end] {
        set master [[ord::get_db] findMaster $family$step]
        if {$master ne "NULL"} {
            lappend resized [list $inst $master]
            break
        }
    }
}
puts "eco: [llength $resized] drivers sized up for slew"
if {[llength $resized] > 0} {
    remove_fillers
    global_route -start_incremental
    foreach change $resized {
        [lindex $change 0] swapMaster [lindex $change 1]
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_corners $out_dir
}

# Wires too long for their driver
# Repair does not cut a routed net for length, so a net whose slew stays over the limit with
# its driver at the largest size keeps it: in the first base layout with spare cells, three
# write-data nets of a state SRAM ran 470 um on met3 behind a buf_16 and reached 0.67 ns. Such
# a net gets a buffer halfway between its driver and the load.
foreach mode $timing_modes {
    set_mode $mode
    set_max_transition $eco_slew_limit [current_design]
}
set_mode func_a
with_output_to_variable violations {
    report_check_types -max_slew -violators
}
reread_constraints
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set long_wires {}
foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $violations] {
    # A driver's own pin can be listed too, and buffering is done at its loads. A clock net keeps
    # its tree.
    if {[get_property [get_pins $pin] direction] eq "output"} continue
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    if {[$net getSigType] eq "CLOCK"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set places {}
    foreach end [list $driver [get_pins $pin]] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
        lassign [[$inst findITerm [get_property $end lib_pin_name]] getAvgXY] found x y
        lappend places $x $y
    }
    lassign $places driver_x driver_y load_x load_y
    set x [expr {($driver_x + $load_x) / 2}]
    set y [expr {($driver_y + $load_y) / 2}]
    # Between two gaps of a macro row the wire runs over the row through the band, so a halfway
    # point on a macro moves off its edge toward the band.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
            set y [expr {$y < $middle ? [$box yMax] + 5 * $dbu : [$box yMin] - 5 * $dbu}]
        }
    }
    lappend long_wires $pin [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco: [expr {[llength $long_wires] / 2}] slew violations left, each load buffered halfway"
if {[llength $long_wires] > 0} {
    remove_fillers
    global_route -start_incremental
    foreach {pin place} $long_wires {
        insert_buffer -buffer_cell $eco_long_wire_buffer -load_pins [get_pins $pin] -location $place \
            -buffer_name eco_long_wire -net_name eco_long_wire
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_corners $out_dir
}

# Antennas left after routing
# The router's repair gives each gate one diode, which did not cover two rc_in nets of the
# pass-through in one layout: a far repeater drove a single register over met5, and the ratio on
# met5 reached 10,400 against 3,700 allowed. Each net that the check still lists gets a buf_8
# beside its load, so that the long wire ends on the buffer's gate, 4.7 times that of a scan
# flop's D, and keeps its diode.
check_antennas -report_file $out_dir/antenna_routed.rpt
set file [open $out_dir/antenna_routed.rpt]
set report [read $file]
close $file
set antenna_loads {}
set pin ""
foreach line [split $report \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
        set pin [string map {\\ ""} $name]
    } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && [lsearch -exact $antenna_loads $pin] < 0} {
        lappend antenna_loads $pin
    }
}
puts "eco: [llength $antenna_loads] gates on nets that break an antenna rule, each given a buffer"
if {[llength $antenna_loads] > 0} {
    remove_fillers
    global_route -start_incremental
    foreach name $antenna_loads {
        set pin [get_pins $name]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
        insert_buffer -buffer_cell $eco_long_wire_buffer -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_antenna -net_name eco_antenna
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_corners $out_dir
}

# scan_clk line against the shift tree
# The line's delay stages were chosen on placement parasitics, and the repairs then buffer its
# long wires. In one layout that brought the hclk and rc_clk registers 1.45 ns behind the mean
# of the scan ports' registers in shift, past the 1.2 ns allowed. A stage is taken out while the
# registers behind the clock_mux2 cells come later than the cal_clk tree's by more than half a
# stage.
set mux_sinks [concat [all_registers -clock hclk -clock_pins] [all_registers -clock rc_clk -clock_pins]]
set core_sinks {}
foreach path $leaf_paths {
    set sink [lindex [tree_sinks [leaf_net $path]] 0]
    lappend core_sinks [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
}
while {1} {
    set_mode shift
    set lead [expr {[shift_mean $core_sinks] - [shift_mean $mux_sinks]}]
    set_mode func_a
    set stages [lsort [lmap inst [$block getInsts] {
        if {![string match scan_clk_delay* [$inst getName]]} continue
        $inst getName
    }]]
    puts [format "eco: scan_clk line of %d stages, hclk and rc_clk %.2f ns ahead of cal_clk" [llength $stages] $lead]
    if {$lead > -$cts_scan_step / 2 || [llength $stages] == 0} break
    set inst [$block findInst [lindex $stages 0]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    remove_fillers
    global_route -start_incremental
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_corners $out_dir
}
# The leaves that a correction changes are routed again, and that routing moves them and their
# neighbours too: in one layout a single correction left the sinks at 3.478 ns at most, and after
# its routing two leaves stood at 3.51 ns, over the cal_clk insertion limit. Repeated as it was,
# the correction brought the latest sink to 3.478 ns in each of three rounds, and the routing
# after each took it back to 3.502 to 3.511 ns. The correction is repeated on the new wires until
# a round changes no leaf, in up to three rounds, and from the second round on a late leaf's
# choice stays 0.03 ns a round under the target and overshoot, about what the routing moved the
# latest sink by. The last arrivals are reported.
for {set round 1} {$round <= 3} {incr round} {
    set margin [expr {0.03 * ($round - 1)}]
    if {[correct_late_leaves "after the slew repairs, round $round" $margin] == 0} break
}
lassign [sink_spread $leaf_paths] earliest latest mean
puts [format "cal_clk sinks after the leaf corrections: %.3f to %.3f ns, mean %.3f" $earliest $latest $mean]

# Repair
# Only where the routed design misses, once the clock and the slews are final, since the slew
# rounds above buffer long nets without regard to timing (0.37 ns lost on a lane path in one
# layout). The repair extracts at the slow corner alone, so hold keeps a margin for the fast
# corner's lighter wires. Setup is repaired below its margin too, because this session, with
# both corners read, gave an rc_out budget 36 ps more than a session of the slow corner alone.
set worst_setup [tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -max -scene [get_name $scene]}]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -min -scene [get_name $scene]}]]
if {$worst_setup < $eco_setup_margin || $worst_hold < 0} {
    repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
        -extract_args [list -ext_model_file [rcx_rules max]]
    check_antennas -report_file $out_dir/antenna.rpt
    extract_corners $out_dir
    # The repair's routing moved a leaf 0.07 ns later in run r22, so the leaves are corrected
    # once more.
    correct_late_leaves "after the timing repair"
} else {
    puts "eco: every scene meets setup and hold, nothing to repair"
}

# Nets routed round a detour
# Each routing above can lead a net round crowded gcells although its pins stand close, and no
# step after the halfway buffers checks the slews again: in r33 a halfway buffer's own net ran
# 1,325 um between pins 40 um apart, 0.91 ns of slew at ss in the sign-off. A net with a pin over
# the limit loses its wire and is routed again, which in a probe on r33's database brought that
# net to 62 um and another to 118 um. The rounds end when none is left, or when a round leaves
# as many as the one before.
proc slew_violator_nets {} {
    global timing_modes eco_slew_limit
    foreach mode $timing_modes {
        set_mode $mode
        set_max_transition $eco_slew_limit [current_design]
    }
    set_mode func_a
    with_output_to_variable violations {
        report_check_types -max_slew -violators
    }
    reread_constraints
    set nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $violations] {
        lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
    lsort -unique $nets
}
set last ""
for {set round 1} {$round <= 3} {incr round} {
    set nets [slew_violator_nets]
    puts "eco: [llength $nets] nets with a slew over the limit, reroute round $round"
    if {[llength $nets] == 0 || ($last ne "" && [llength $nets] >= $last)} break
    set last [llength $nets]
    remove_fillers
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        puts [format "eco: %s, %.1f um of wire, routed again" $name \
            [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_corners $out_dir
}

timing_summary $out_dir/timing.txt

write_db $out_dir/$top.odb
write_def $out_dir/$top.def
