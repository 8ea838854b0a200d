# Timing model of sumbawa_cal in one mode at one corner, the abstract and the netlist for LVS

source flow/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/views
set work_dir $out_dir/work/${mode}_$corner
file mkdir $work_dir

# The model counts from the port, so the constraints are read without the driving cells that
# they give the inputs. Otherwise every arc would carry the slow library's driver as well.
foreach file [glob constraints/*.sdc] {
    set in [open $file]
    set text [read $in]
    close $in
    set out [open $work_dir/[file tail $file] w]
    foreach line [split $text \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $out $line
        }
    }
    close $out
}

# One corner and one mode per session, so that the model takes that corner's delays alone and
# the case analysis of its mode
read_liberty [dict get $view_libs $corner]
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/final/$top.odb
read_spef $build_dir/final/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc $work_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $out_dir/${top}_${mode}_$corner.lib

# The abstract, and the netlist with supply connections for the chip's LVS, which counts the tap
# and decap cells but not the fill cells, which hold no devices
if {$mode eq "func_a" && $corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/${top}_power.v
}
