# Hand-off views of sumbawa_cal: timing model of one corner, and the abstract

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/views
file mkdir $out_dir/constraints

# The model counts from the port, so the constraints are read without the driving cells that
# they give the inputs. Otherwise every arc would carry the slow library's driver as well.
foreach file [glob constraints/*.sdc] {
    set in [open $file]
    set text [read $in]
    close $in
    set out [open $out_dir/constraints/[file tail $file] w]
    foreach line [split $text \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $out $line
        }
    }
    close $out
}

# One corner per session, so that the model takes that corner's delays alone
read_liberty [dict get $view_libs $corner]
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/final/$top.odb
read_spef $build_dir/final/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc $out_dir/constraints/func_a.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
}
