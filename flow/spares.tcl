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
# driver's end, so a few buffers stand at points chosen so that every register lies within its
# own reach of one. A register's reach is the wire that its Q can still drive to a point's buffer
# within the slew target: its drive load less what its net already loads it with (pin
# capacitance of the loads, the output ports' load and the net's half perimeter of wire) and the
# buffer's input, at the wire capacitance and detour, and never less than the floor. The points
# come from a greedy cover of the register places (the register farthest beyond its own reach
# becomes the next point), which is repeatable and needs no list in the settings.
proc spare_points {drive_loads wire_cap detour port_load floor buffer_master buffer_count tie_master report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Reach of every register
    # Liberty capacitances are in pF.
    set buffer_pin [expr {1000.0 * [spare_pin_capacitance $buffer_master A]}]
    set pin_loads {}
    set names {}
    set xs {}
    set ys {}
    set reaches {}
    set file [open $report w]
    puts $file [format "%-60s %-10s %8s %8s %4s %8s %8s %8s %8s" register master x_um y_um pins wire_um load_fF \
        drive_fF reach_um]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {__(s?e?df\w+)$} $master -> kind]} continue
        if {![dict exists $drive_loads $kind]} {
            error "spares: no drive load for register [$inst getName] ($kind)"
        }
        set output [$inst findITerm Q]
        if {$output eq "NULL"} continue
        lassign [$output getAvgXY] found x_low y_low
        set x_high $x_low
        set y_high $y_low
        set load 0.0
        set pins 0
        set net [$output getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {$iterm eq $output} continue
                set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
                if {![dict exists $pin_loads $key]} {
                    dict set pin_loads $key [expr {1000.0 * [spare_pin_capacitance {*}[split $key /]]}]
                }
                set load [expr {$load + [dict get $pin_loads $key]}]
                lassign [$iterm getAvgXY] found load_x load_y
                set x_low [expr {min($x_low, $load_x)}]
                set x_high [expr {max($x_high, $load_x)}]
                set y_low [expr {min($y_low, $load_y)}]
                set y_high [expr {max($y_high, $load_y)}]
                incr pins
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set x_low [expr {min($x_low, [$box xMin])}]
                set x_high [expr {max($x_high, [$box xMax])}]
                set y_low [expr {min($y_low, [$box yMin])}]
                set y_high [expr {max($y_high, [$box yMax])}]
                set load [expr {$load + $port_load}]
                incr pins
            }
        }
        set wire [expr {($x_high - $x_low + $y_high - $y_low) / double($dbu)}]
        set load [expr {$load + $wire * $wire_cap}]
        set drive [dict get $drive_loads $kind]
        set reach [expr {max($floor, ($drive - $load - $buffer_pin) / ($wire_cap * $detour))}]
        lassign [$inst getLocation] x y
        lappend names [$inst getName]
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
        lappend reaches $reach
        puts $file [format "%-60s %-10s %8.1f %8.1f %4d %8.1f %8.1f %8.1f %8.1f" [$inst getName] $kind \
            [lindex $xs end] [lindex $ys end] $pins $wire $load $drive $reach]
    }
    close $file

    # Greedy cover, starting from the register of the shortest reach
    set count [llength $names]
    set nearest [lrepeat $count 1e9]
    set next [lsearch -exact $reaches [tcl::mathfunc::min {*}$reaches]]
    set points {}
    while {1} {
        set point_x [lindex $xs $next]
        set point_y [lindex $ys $next]
        lappend points $point_x $point_y
        set worst 0.0
        set updated {}
        set index 0
        foreach x $xs y $ys reach $reaches distance $nearest {
            set distance [expr {min($distance, abs($x - $point_x) + abs($y - $point_y))}]
            lappend updated $distance
            if {$distance - $reach > $worst} {
                set worst [expr {$distance - $reach}]
                set next $index
            }
            incr index
        }
        set nearest $updated
        if {$worst <= 0.0} break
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
    set floored [llength [lsearch -all -exact -real $reaches $floor]]
    puts [format "spares: %d points of %d buffers for %d registers, reaches %.0f to %.0f um, %d at the floor" \
        $index $buffer_count $count [tcl::mathfunc::min {*}$reaches] [tcl::mathfunc::max {*}$reaches] $floored]
}

proc spare_pin_capacitance {master pin} {
    set found [get_lib_pins -quiet $master/$pin]
    if {[llength $found] == 0} {
        error "spares: no Liberty pin $master/$pin"
    }
    get_property [lindex $found 0] capacitance
}
