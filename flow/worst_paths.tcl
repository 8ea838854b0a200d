# Worst setup paths of a functional mode at ss, on the sign-off's own extraction

source flow/settings.tcl
set out_dir $build_dir/report
file mkdir $out_dir
set spef $::env(WORST_PATHS_SPEF)
set mode $::env(WORST_PATHS_MODE)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}
read_liberty $slow_lib
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
read_def $build_dir/final/$top.def
read_spef $spef

# One mode a session, since each mode holds another clock gate closed
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pins} -digits 3 > $out_dir/worst_paths_${mode}_ss.rpt
