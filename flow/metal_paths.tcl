# Worst paths through the spares that a metal-only change uses, at ss and ff, on the sign-off's
# own extraction

source flow/settings.tcl
set out_dir $build_dir/report
file mkdir $out_dir
set corner $::env(METAL_PATHS_CORNER)
set mode $::env(METAL_PATHS_MODE)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}
read_liberty [expr {$corner eq "ss" ? $slow_lib : $fast_lib}]
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
read_def $build_dir/final/$top.def
read_spef $::env(METAL_PATHS_SPEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Output pins of the used spares
set file [open $build_dir/metal/spares_used.txt]
set outputs {}
foreach line [split [read $file] "\n"] {
    if {[llength $line] < 3} continue
    lappend outputs {*}[get_pins -of_objects [get_cells [lindex $line 2]] -filter "direction == output"]
}
close $file
if {![llength $outputs]} {
    error "metal_paths: no used spare in $build_dir/metal/spares_used.txt"
}
set check [expr {$corner eq "ss" ? "max" : "min"}]
report_checks -path_delay $check -through $outputs -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {input_pins} -digits 3 \
    > $out_dir/metal_paths_${mode}_$corner.rpt
