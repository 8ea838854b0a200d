# Final database, netlist, parasitics and constraints of sumbawa_cal

source flow/settings.tcl
source flow/scenes.tcl
set_thread_count $thread_count
set out_dir $build_dir/final
file mkdir $out_dir

# The last stage is the timing ECO of a full build, or the metal-only change on a base layout.
set final_from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco"}]
load_scenes $final_from
reread_constraints

# Checks of the layout
check_placement
set wiring_faults [check_wiring]
drt::check_drc -output_file $out_dir/drc.rpt
set report [open $out_dir/drc.rpt]
set drc_markers [regexp -all {violation type} [read $report]]
close $report
set antenna_faults [check_antennas -report_file $out_dir/antenna.rpt]

# Database, DEF and netlist
# They are written ahead of the extraction. Fill and tap cells carry no logic and stay out of
# the netlist.
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/$top.v

# Parasitics and timing by corner
extract_corners $out_dir {ss max tt nom ff min}
timing_summary $out_dir/timing.txt
foreach scene {func_a_ss func_b_ss shift_ss capture_ss} {
    report_checks -path_delay max -scene $scene -group_path_count 5 -format end > $out_dir/setup_$scene.rpt
}
foreach scene {func_a_ss func_a_ff func_b_ff shift_ff capture_ss capture_ff} {
    report_checks -path_delay min -scene $scene -group_path_count 5 -format end > $out_dir/hold_$scene.rpt
}

# Constraints of each mode as timed on this layout
foreach mode $timing_modes {
    write_sdc -mode $mode $out_dir/${top}_$mode.sdc
}

report_design_area
report_wire_length -summary
puts "finish: $drc_markers router DRC markers, $wiring_faults wiring faults, $antenna_faults antenna violations"
