# Power grid of sumbawa_cal

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Ring bars of the state macros
# Turned by 90 degrees, their met4 ring runs west to east along the bottom and top of each
# macro, parallel to met5. A pair of met5 straps is laid over each pair of bars, and the
# regular met5 pattern starts above the state row so that it cannot crowd them.
set state_inst [[ord::get_db_block] findInst [lindex $state 0]]
set ring_bars {}
foreach iterm [$state_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set bar_width 1e9
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "met4"} {
                set bar_width [expr {min($bar_width, min([$shape getDX], [$shape getDY]))}]
            }
        }
    }
    set box [$iterm getBBox]
    set half [expr {$bar_width / 2.0}]
    lappend ring_bars [list [expr {([$box yMin] + $half) / $dbu - $core_bottom}] [$net getSigType]]
    lappend ring_bars [list [expr {([$box yMax] - $half) / $dbu - $core_bottom}] [$net getSigType]]
}
set ring_bars [lsort -real -index 0 $ring_bars]

# Standard cells
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
foreach {lower upper} $ring_bars {
    lassign $lower offset net
    set spacing [expr {[lindex $upper 0] - $offset - $met5_width}]
    add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $spacing -pitch $core_height \
        -offset $offset -starts_with $net -number_of_straps 1 -extend_to_boundary
}
set met5_start [expr {$state_height + $met5_offset}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_start \
    -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Store macros
# They stand upright, so the regular met5 straps cross their met4 ring.
define_pdn_grid -name store -macro -cells $store_master -grid_over_boundary
add_pdn_connect -grid store -layers {met4 met5}

# State macros
define_pdn_grid -name state -macro -cells $state_master -grid_over_boundary
add_pdn_connect -grid state -layers {met4 met5}

pdngen
