# Timing reports of sumbawa_cal in one mode at one corner, on the final database

source flow/settings.tcl
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out_dir $build_dir/views/timing
file mkdir $out_dir
set name ${mode}_$corner

# One corner and one mode per session, as sign-off times them
read_liberty [dict get $view_libs $corner]
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/final/$top.odb
read_spef $build_dir/final/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source flow/port_groups.tcl

# Worst slack of every clock and port group
group_slacks $out_dir/slack_$name.txt

# Worst paths of every group: setup at the slow corner, hold at both
set checks [expr {$corner eq "ss" ? {max setup min hold} : {min hold}}]
foreach {side check} $checks {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 \
        -fields {slew capacitance fanout} > $out_dir/${check}_$name.rpt
}

# Constraints as read, and the clock arrival at each reference pin of the port budgets, from which
# the boundary constraints are made
write_sdc $out_dir/constraints_$name.sdc
set in [open $out_dir/constraints_$name.sdc]
set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $in]]]
close $in
set out [open $out_dir/reference_pins_$name.txt w]
foreach option $pins {
    regexp {\{([^\}]+)\}} $option -> pin
    with_output_to_variable text {
        report_arrival -digits 4 $pin
    }
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
        puts $out [list $pin $clock $early $late]
    }
}
close $out

# The same slacks without credit for clock reconvergence pessimism, which a timing model of the
# block cannot give, for the comparison with the models
set ::sta_crpr_enabled 0
group_slacks $out_dir/slack_${name}_without_crpr.txt
