# Reports of the placed design

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count
set out_dir $build_dir/report
file mkdir $out_dir

load_stage place $sdc_func_a
estimate_parasitics -placement

# Timing at ss_100C_1v60 with ideal clocks
with_output_to_variable timing {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay max -fields {fanout cap slew} -digits 3
}
set file [open $out_dir/timing_func_a.rpt w]
puts $file $timing
close $file

# Utilization
# Standard cells with scan flops, without taps and fill, over the core area outside the macros,
# as the floorplan counts it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {$core_area - $macro_area}]
set file [open $out_dir/utilization.rpt w]
puts $file [format "core area          %10.0f um2" $core_area]
puts $file [format "macro area         %10.0f um2  %5.1f%% of the core" $macro_area [expr {100 * $macro_area / $core_area}]]
puts $file [format "standard cells     %10.0f um2  %5.1f%% of the area outside the macros" $cell_area [expr {100 * $cell_area / $free_area}]]
puts $file [format "taps               %10.0f um2" $tap_area]
puts $file [format "instances          %10d" [llength [$block getInsts]]]
close $file

puts $timing
report_design_area
