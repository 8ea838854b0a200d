# A timing model of sumbawa_cal read at the chip level, in a wrapper with the block's ports

source flow/settings.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set view_dir $build_dir/views
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$view_dir/check"}]
set model [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "$view_dir/${top}_${mode}_$corner.lib"}]

read_liberty [dict get $view_libs $corner]
read_liberty $model
read_verilog $view_dir/check/${top}_chip.v
link_design ${top}_chip
read_sdc $view_dir/${top}_${mode}_$corner.sdc
source flow/port_groups.tcl
group_slacks $out_dir/slack_${mode}_$corner.txt
