# Spare cells for metal-only changes

# Flops take cal_clk and the core reset, so the tree builder counts them as sinks and a change
# needs no new clock or reset wire. They are scan flops with their scan enable on scan_en, and
# their scan data is left for the chain stitching. Every other input is tied low. Gates and ties
# are dont_touch, the flops stay free for the tree builder.
proc spare_insert {clusters cells tie_master row_width} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    set cal_net [[get_db_iterm [get_property [get_clocks cal_clk] sources]] getNet]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "spares: no scan_en net for the scan enable of the spare flops"
    }
    set reset_nets [spare_reset_nets [get_db_iterm [get_pins -of_objects [get_cells u_frame.core_busy*] \
        -filter "lib_pin_name == RESET_B"]]]

    set index 0
    foreach centre $clusters {
        set name [format spare_%02d $index]
        lassign $centre centre_x centre_y
        set x0 [expr {int(($centre_x - $row_width / 2) * $dbu)}]
        set x [expr {$x0}]
        set y [expr {int($centre_y * $dbu) / $row_height * $row_height}]

        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
        set low [odb::dbNet_create $block ${name}_low]
        [$tie findITerm LO] connect $low
        set placed [list $tie]

        set count 0
        foreach {type number} $cells {
            set master [$db findMaster sky130_fd_sc_hd__$type]
            for {set copy 0} {$copy < $number} {incr copy} {
                set inst [odb::dbInst_create $block $master ${name}_${type}_$copy]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                    switch [$mterm getName] {
                        CLK     { $iterm connect $cal_net }
                        RESET_B { $iterm connect [spare_nearest $reset_nets $centre_x $centre_y] }
                        SCE     { $iterm connect $scan_enable }
                        SCD     {}
                        default { $iterm connect $low }
                    }
                }
                lappend placed $inst
                incr count
            }
        }

        # A compact block of rows at the centre, for the detailed placer to legalize
        foreach inst $placed {
            set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
            if {$x + $width > $x0 + int($row_width * $dbu)} {
                set x $x0
                incr y $row_height
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x $width
            if {[$inst findITerm CLK] eq "NULL"} {
                $inst setDoNotTouch 1
            }
        }
        $low setDoNotTouch 1
        puts [format "spares: cluster %s at (%.0f, %.0f) um, %d cells and a tie" $name $centre_x $centre_y $count]
        incr index
    }
}

proc get_db_iterm {pin} {
    set name [get_full_name $pin]
    set split [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 $split-1]]
    $inst findITerm [string range $name $split+1 end]
}

# Source of a net through buffers
proc spare_root {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match *buf* [[$inst getMaster] getName]]} {
                return [spare_root [[$inst findITerm A] getNet]]
            }
            return $iterm
        }
    }
    return $net
}

# Every net of the core reset's buffer tree that reaches a flop's reset, with the place of one
# such flop
proc spare_reset_nets {pin} {
    set root [spare_root [$pin getNet]]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        set net [$reset getNet]
        if {[dict exists $nets $net]} continue
        if {[spare_root $net] ne $root} continue
        lassign [$reset getAvgXY] found x y
        dict set nets $net [list $x $y]
    }
    return $nets
}

proc spare_nearest {nets x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set best ""
    dict for {net place} $nets {
        lassign $place net_x net_y
        set distance [expr {hypot($net_x / double($dbu) - $x, $net_y / double($dbu) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Spare buffers beside the registers
# A change that reads an x1 register or a weak base net far from a cluster needs a buffer at the
# driver's end, so a few buffers stand at points chosen so that every register lies within reach
# of one. The points come from a greedy cover of the register places (the farthest register
# becomes the next point), which is repeatable and needs no list in the settings.
proc spare_points {reach buffer_master buffer_count tie_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set places {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend places [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
    set count [expr {[llength $places] / 2}]
    set nearest [lrepeat $count 1e9]
    set points {}
    set next 0
    while {1} {
        set point_x [lindex $places [expr {2 * $next}]]
        set point_y [lindex $places [expr {2 * $next + 1}]]
        lappend points $point_x $point_y
        set farthest 0.0
        for {set index 0} {$index < $count} {incr index} {
            set distance [expr {abs([lindex $places [expr {2 * $index}]] - $point_x) \
                + abs([lindex $places [expr {2 * $index + 1}]] - $point_y)}]
            if {$distance < [lindex $nearest $index]} {
                lset nearest $index $distance
            }
            if {[lindex $nearest $index] > $farthest} {
                set farthest [lindex $nearest $index]
                set next $index
            }
        }
        if {$farthest <= $reach} break
    }

    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set index 0
    foreach {point_x point_y} $points {
        set name [format spare_p%03d $index]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
        set low [odb::dbNet_create $block ${name}_low]
        [$tie findITerm LO] connect $low
        set x [expr {int($point_x * $dbu)}]
        set y [expr {int($point_y * $dbu) / $row_height * $row_height}]
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        $tie setLocation $x $y
        set placed [list $tie]
        incr x [expr {[[$tie getMaster] getWidth] + 2 * $site_width}]
        for {set copy 0} {$copy < $buffer_count} {incr copy} {
            set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] \
                ${name}_[string map {sky130_fd_sc_hd__ {}} $buffer_master]_$copy]
            [$buffer findITerm A] connect $low
            $buffer setLocation $x $y
            incr x [expr {[[$buffer getMaster] getWidth] + 2 * $site_width}]
            lappend placed $buffer
        }
        foreach inst $placed {
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
        }
        $low setDoNotTouch 1
        incr index
    }
    puts [format "spares: %d points of %d buffers, every register within %.0f um of one" $index $buffer_count $reach]
}
