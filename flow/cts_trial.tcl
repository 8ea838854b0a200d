# Trial clock tree on the placed design

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count
set out_dir $build_dir/cts_trial
file mkdir $out_dir

load_stage place $sdc_func_a
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The trunk of the tree is planned on met4 and met5, so clock wires are estimated on them.
set_wire_rc -clock -layers $cts_trunk_layers

# Forwarded clocks
# dec_clk and gd_clk leave from the cal_clk root. A buffer beside each pin carries the long wire,
# so that it does not load the OR gate of the clock mux.
set core [$block getCoreArea]
foreach port {dec_clk gd_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {min(max($x, [$core xMin] / double($dbu)), [$core xMax] / double($dbu))}]
    set y [expr {min(max($y, [$core yMin] / double($dbu)), [$core yMax] / double($dbu))}]
    insert_buffer -buffer_cell $cts_port_buffer -load_pins [get_ports $port] -location [list $x $y] \
        -buffer_name ${port}_port -net_name ${port}_port
}

# Tree
# CTS_ARGS carries options that only the layout tool's own tree builder takes.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance {*}$cts_args
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
write_db $out_dir/$top.odb
write_def $out_dir/$top.def

# Insertion and skew
# Each clock's latency at its sinks, register clock pins and SRAM clock pins alike, counts from the
# port of its source clock through the clock mux, and skew is the spread of those latencies. They
# are judged with the 5% derates of the constraints, early on the first sink and late on the last,
# and given without them for reference.
proc clock_figures {clock} {
    with_output_to_variable text { report_clock_latency -clock $clock }
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n\s*([-\d.]+)\s+skew} $text -> low high skew]} {
        error "no latency for $clock"
    }
    list $low $high $skew
}
proc judge {figures mode clock insertion_limit skew_limit} {
    lassign [clock_figures $clock] low high skew
    set verdict [expr {$high <= $insertion_limit && $skew <= $skew_limit ? "within" : "over"}]
    set line [format "%-7s %-8s insertion %.2f to %.2f ns (limit %.1f)  skew %.2f ns (limit %.1f)  %s" \
        $mode $clock $low $high $insertion_limit $skew $skew_limit $verdict]
    puts $line
    puts $figures $line
}
proc nominal {figures mode clock} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    lassign [clock_figures $clock] low high skew
    set line [format "%-7s %-8s insertion %.2f to %.2f ns  skew %.2f ns  without derates" $mode $clock $low $high $skew]
    puts $line
    puts $figures $line
}
set figures [open $out_dir/clock_figures.txt w]
judge $figures func_a cal_clk $cal_clk_insertion_limit $cal_clk_skew_limit
judge $figures func_a rc_clk $rc_clk_insertion_limit $rc_clk_skew_limit
nominal $figures func_a cal_clk
nominal $figures func_a rc_clk

# The same tree with cal_clk taken from clk_sb
read_sdc -mode func_b $sdc_func_b
set_mode func_b
set_propagated_clock [all_clocks]
judge $figures func_b cal_clk $cal_clk_insertion_limit $cal_clk_skew_limit
nominal $figures func_b cal_clk
close $figures
