# SDF of the final layout at one corner (SDF_CORNER, SDF_OUT) for the timed simulations, in the
# mode of SDF_MODE (capture unless given)
source flow/settings.tcl
set corner $::env(SDF_CORNER)
set mode [expr {[info exists ::env(SDF_MODE)] ? $::env(SDF_MODE) : "capture"}]

read_liberty [dict get $view_libs $corner]
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/final/$top.odb
read_spef $build_dir/final/${top}_$corner.spef

# The capture mode leaves scan_en free, so that its tree gets delays too. The simulation takes one
# corner's own delays, without the OCV derate.
read_sdc constraints/$mode.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

write_sdf -divider . -compute_unused_arcs $::env(SDF_OUT)
