# Slew, load and fanout of the nets that a metal-only change routed

source flow/settings.tcl
source flow/scenes.tcl
set_thread_count $thread_count
set work_dir $::env(METAL_WORK)
set modes $timing_modes

# Changed nets
set file [open $work_dir/changed_nets.txt]
set names {}
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
close $file
if {![llength $names]} {
    error "metal_electrical: no net in $work_dir/changed_nets.txt"
}

# Every mode at ss, tt and ff
dict for {corner lib} $view_libs {
    read_liberty $lib
}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_libs $kit_dir/${master}_TT_1p8V_25C.lib
    read_liberty [lindex $sram_libs end]
}
read_db $work_dir/$top.odb
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    dict for {corner lib} $view_libs {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $lib $sram_libs]
    }
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
set defined [lmap scene [get_scenes] {get_name $scene}]
set scenes {}
foreach mode $modes {
    foreach corner [dict keys $view_libs] {
        if {"${mode}_$corner" ni $defined} {
            error "metal_electrical: no scene ${mode}_$corner"
        }
        lappend scenes ${mode}_$corner
    }
}

# Connections of each net
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set nets {}
foreach name $names {
    set db_net [$block findNet $name]
    set net [get_nets -quiet $name]
    if {$db_net eq "NULL" || $net eq ""} {
        error "metal_electrical: no net $name in $work_dir/$top.odb"
    }
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $drivers] != 1} {
        error "metal_electrical: net $name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set tie [expr {![get_property $driver is_port]
        && [get_property [get_property $driver liberty_port] function] in {0 1}}]
    set fanout [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]]
    set wire [$db_net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    set cells [lmap cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {get_full_name $cell}]
    dict set nets $name [dict create net $net driver [get_full_name $driver] tie $tie fanout $fanout \
        length $length cells $cells lifted 0]
}

# Routed wires at each corner
extract_corners $work_dir {ss max tt nom ff min}

# Pin, limit and figure of each row of the slew, load and fanout checks of a net in one scene
proc limit_rows {net scene} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -net $net -scenes $scene \
            -max_count 100000 -digits 4
    }
    set rows {slew {} capacitance {} fanout {}}
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} {
            set check $kind
        } elseif {$check ne "" && [regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((?:MET|VIOLATED)\)$} \
                $line -> pin limit value]} {
            dict lappend rows $check $pin $limit $value
        }
    }
    return $rows
}

# Worst slew, load and fanout limit of a net over the modes that let it switch
# The worst slew is the one nearest its own limit, at any pin of the net. A mode whose case
# analysis makes the net a constant is left out, because the timer then checks no load there
# and still shows slews on it.
proc net_figures {net} {
    set pin [lindex [get_pins -quiet -of_objects $net] 0]
    set slew {0 0 0 -}
    set load {0 0 0}
    set fanout_limit ""
    foreach mode $::modes {
        set_mode $mode
        if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
        foreach corner [dict keys $::view_libs] {
            set rows [limit_rows $net ${mode}_$corner]
            foreach {pin_name limit value} [dict get $rows slew] {
                if {$limit > 0 && $value / $limit > [lindex $slew 0]} {
                    set slew [list [expr {$value / $limit}] $value $limit ${mode}_$corner]
                }
            }
            foreach {pin_name limit value} [dict get $rows capacitance] {
                if {$limit > 0 && $value / $limit > [lindex $load 0]} {
                    set load [list [expr {$value / $limit}] $value $limit]
                }
            }
            foreach {pin_name limit value} [dict get $rows fanout] {
                if {$fanout_limit eq "" || $limit < $fanout_limit} {
                    set fanout_limit $limit
                }
            }
        }
    }
    set_mode [lindex $::modes 0]
    # A tie cell has no max_capacitance, and a held net no load check, so their load is read off
    # the net.
    if {[lindex $load 2] == 0} {
        foreach scene $::scenes {
            with_output_to_variable text {
                report_net -scene $scene -digits 4 $net
            }
            if {[regexp {Total capacitance: [\d.]+-([\d.]+)} $text -> high] && $high > [lindex $load 1]} {
                set load [list 0 $high 0]
            }
        }
    }
    return [list $slew $load $fanout_limit]
}

# Figures of each net
dict for {name data} $nets {
    dict set nets $name figures [net_figures [dict get $data net]]
}

# Nets held in every mode
# Case analysis holds scan_mode and scan_en in every mode, so their trees never switch in timing,
# yet they do on the tester. Such a net is judged again with those holds lifted, as the slew
# repair does. A net that still shows no slew fails, unless a tie cell drives it.
set held {}
dict for {name data} $nets {
    if {[lindex [dict get $data figures] 0 3] eq "-" && ![dict get $data tie]} {
        lappend held $name
    }
}
if {[llength $held]} {
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports {scan_mode scan_en}]
    }
    set_mode [lindex $modes 0]
    foreach name $held {
        dict set nets $name lifted 1
        dict set nets $name figures [net_figures [dict get $nets $name net]]
    }
}

# Verdicts
set rows {}
set failed 0
set spares {}
set buffered_taps {}
set slew_limits {}
dict for {name data} $nets {
    lassign [dict get $data figures] slew load fanout_limit
    lassign $slew slew_share slew_value slew_limit slew_scene
    lassign $load load_share load_value load_limit
    set faults {}
    set slew_text {- - -}
    if {$slew_scene ne "-"} {
        set slew_text [list [format %.3f $slew_value] $slew_scene [format %.3f $slew_limit]]
        lappend slew_limits $slew_limit
        if {$slew_share > $metal_slew_margin} {
            lappend faults "over slew"
        }
    } elseif {![dict get $data tie]} {
        lappend faults "no slew"
    }
    if {$load_share > $metal_cap_margin} {
        lappend faults "over load"
    }
    if {$fanout_limit ne "" && [dict get $data fanout] > $fanout_limit} {
        lappend faults "over fanout"
    }
    set load_limit_text -
    if {$load_limit > 0} {
        set load_limit_text [format %.1f [expr {$load_limit * 1000}]]
    }
    set verdict [expr {[llength $faults] ? [join $faults ", "] : "pass"}]
    if {[dict get $data tie]} {
        append verdict " (tie)"
    } elseif {[dict get $data lifted]} {
        append verdict " (scan holds lifted)"
    }
    # A net that a spare drives passes over that spare. One that the base drives gets a spare
    # buffer for the change's loads in the next try.
    if {[llength $faults]} {
        incr failed
        set driver [lindex [split [dict get $data driver] /] 0]
        if {[string match spare_* $driver]} {
            lappend spares $driver
        } else {
            lappend buffered_taps [dict get $data driver]
        }
    }
    lappend rows [list [get_full_name [dict get $data net]] [dict get $data driver] [dict get $data fanout] \
        [format %.1f [dict get $data length]] {*}$slew_text [format %.1f [expr {$load_value * 1000}]] \
        $load_limit_text $verdict]
}

# Table and spares of the failing nets
set slew_limits [lsort -real -unique $slew_limits]
set header [list net driver fanout wire_um slew_ns scene slew_limit_ns load_fF load_limit_fF verdict]
set widths {}
for {set index 0} {$index < [llength $header]} {incr index} {
    set width 0
    foreach row [concat [list $header] $rows] {
        set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
}
set out [open $work_dir/electrical.txt w]
puts $out "Changed nets of $top in [join $modes {, }] at [join [dict keys $view_libs] {, }]"
set range "none seen"
if {[llength $slew_limits]} {
    set range "[join [lsort -unique [lmap limit [list [lindex $slew_limits 0] [lindex $slew_limits end]] {
        format %.3f $limit
    }]] { to }] ns"
}
puts $out [format "Slew limit %s (the tighter of the constraints' and Liberty's), judged at %.2f of it" \
    $range $metal_slew_margin]
puts $out [format "Load limit the driver's max_capacitance in Liberty, judged at %.2f of it" $metal_cap_margin]
puts $out ""
foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
        lappend cells [format %-${width}s $cell]
    }
    puts $out [string trimright [join $cells "  "]]
}
set summary "metal: electrical $failed of [dict size $nets] changed nets over a limit"
puts $out ""
puts $out $summary
close $out
set out [open $work_dir/electrical_spares.txt w]
foreach spare [lsort -unique $spares] {
    puts $out $spare
}
close $out
set out [open $work_dir/electrical_taps.txt w]
foreach pin [lsort -unique $buffered_taps] {
    puts $out $pin
}
close $out
puts $summary
