# Scan capture timing of a routed layout at one corner, by clock tree, unit and path class
#
# Static timing only. The layout (CAPTURE_DB) is read with its parasitics at the corner
# (CAPTURE_CORNER, ss or ff) and the capture constraints (CAPTURE_SDC). Every endpoint below
# CAPTURE_SLACK ns in setup or hold gets one line on its worst path in CAPTURE_OUT, and each
# tree's insertion goes to CAPTURE_OUT.trees. flow/capture_table.py sums the lines.
#
# Trees: a register belongs to the first cell up its clock pin that is no buffer, inverter or
# clock gate (cal_clk from the clock mux's OR gate, hclk and rc_clk from their clock_mux2 cells,
# clk_sa and clk_sb at the ports for the clock mux's own flops). A register behind a clock gate
# is counted as the gated copy of its tree.
#
# Path classes
#   across     between two trees
#   reg        register to register in one tree
#   sram_read  from an SRAM's read data
#   sram_in    into an SRAM's pins
#   gate       into a clock gate's enable or test enable
#   scan_en    from the scan_en port
#   in_port    from another input port
#   out_port   to an output port
# The endpoint's pin (D, SCD, SCE, DE) is written beside the class.

source flow/settings.tcl
set db $::env(CAPTURE_DB)
set corner $::env(CAPTURE_CORNER)
set spef $::env(CAPTURE_SPEF)
set sdc [expr {[info exists ::env(CAPTURE_SDC)] ? $::env(CAPTURE_SDC) : "constraints/capture.sdc"}]
set out $::env(CAPTURE_OUT)
set limit [expr {[info exists ::env(CAPTURE_SLACK)] ? $::env(CAPTURE_SLACK) : 0.0}]
set max_paths 200000

set_thread_count 4
read_liberty [expr {$corner eq "ss" ? $slow_lib : $fast_lib}]
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
read_db $db
set ::clock_tree_built 1
read_sdc -mode capture $sdc
define_scene capture_$corner -mode capture -liberty [concat [expr {$corner eq "ss" ? $slow_lib : $fast_lib}] \
    [lmap master $sram_masters {expr {"$kit_dir/${master}_TT_1p8V_25C.lib"}}]]
read_spef $spef
set_propagated_clock [all_clocks]

# Tree of each clock net, by odb
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc tree_of_net {net} {
    global tree_cache
    set key [$net getName]
    if {[info exists tree_cache($key)]} {
        return $tree_cache($key)
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set ports [$net getBTerms]
        set tree [expr {[llength $ports] ? [list [[lindex $ports 0] getName] 0] : [list none 0]}]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|inv|dlygate|dlybuf)} $master]} {
            set tree [tree_of_net [[$inst findITerm A] getNet]]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set tree [tree_of_net [[$inst findITerm CLK] getNet]]
            set tree [list [lindex $tree 0] 1]
        } else {
            set tree [list [$inst getName] 0]
        }
    }
    set tree_cache($key) $tree
    return $tree
}

proc tree_label {root gated} {
    switch -glob -- $root {
        u_clock_mux.u_clock_or* { set name cal_clk }
        u_hclk_mux* { set name hclk }
        u_rc_clk_mux* { set name rc_clk }
        clk_sa { set name clk_sa }
        clk_sb { set name clk_sb }
        scan_clk { set name scan_clk }
        default { set name $root }
    }
    return [expr {$gated ? "$name.gated" : $name}]
}

proc tree_of_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return port
    }
    foreach pin {CLK CLK_N GATE_N GATE clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [tree_label {*}[tree_of_net [$iterm getNet]]]
        }
    }
    return none
}

proc unit_of {name} {
    regsub {^\\} $name {} name
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    if {[string match scan_lockup_* $name]} {
        return lockup
    }
    return top
}

proc is_sram {name} {
    set inst [[ord::get_db_block] findInst $name]
    expr {$inst ne "NULL" && [string match "sky130_sram_*" [[$inst getMaster] getName]]}
}

# Insertion of each tree: early and late rising arrival of scan_clk at every register clock pin.
# The SRAMs' second ports are tied off, so their clock pins have no arrival; any pin without one
# is named at the end of the table.
proc pin_arrival {pin} {
    with_output_to_variable text {
        report_arrival -scene capture_$::corner -digits 4 $pin
    }
    if {![regexp {\((scan_clk|clk_sa|clk_sb) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        return ""
    }
    list $early $late
}

set earliest {}
set latest {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_full_name [get_property $pin instance]]
    set tree [tree_of_inst $inst]
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lassign $arrival early late
    dict lappend earliest $tree $early
    dict lappend latest $tree $late
}
set trees [open $out.trees w]
puts $trees [join {tree sinks earliest_ns mean_late_ns latest_ns} "\t"]
foreach tree [lsort [dict keys $latest]] {
    set lates [dict get $latest $tree]
    set sum 0.0
    foreach time $lates {
        set sum [expr {$sum + $time}]
    }
    puts $trees [join [list $tree [llength $lates] [format %.3f [tcl::mathfunc::min {*}[dict get $earliest $tree]]] \
        [format %.3f [expr {$sum / [llength $lates]}]] [format %.3f [tcl::mathfunc::max {*}$lates]]] "\t"]
}
foreach pin $unclocked {
    puts $trees "no arrival\t$pin"
}
close $trees

# Endpoints below the limit, setup and hold
set file [open $out w]
puts $file [join {check slack class pin from_tree to_tree unit start end} "\t"]
set count 0
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $max_paths -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack]
    if {[llength $ends] >= $max_paths} {
        puts "Error: $max_paths paths, the most that the script lists"
        exit 1
    }
    set seen {}
    foreach path_end $ends {
        set end_pin [get_property $path_end endpoint]
        set end_name [get_full_name $end_pin]
        if {[dict exists $seen $end_name]} continue
        dict set seen $end_name 1
        set start_pin [get_property $path_end startpoint]
        set start_name [get_full_name $start_pin]
        set start_port [get_property $start_pin is_port]
        set end_port [get_property $end_pin is_port]
        set start_inst [expr {$start_port ? "" : [get_full_name [get_property $start_pin instance]]}]
        set end_inst [expr {$end_port ? "" : [get_full_name [get_property $end_pin instance]]}]
        set from_tree [expr {$start_port ? "port" : [tree_of_inst $start_inst]}]
        set to_tree [expr {$end_port ? "port" : [tree_of_inst $end_inst]}]
        set pin [expr {$end_port ? "port" : [lindex [split $end_name /] end]}]
        if {$end_port} {
            set class out_port
            set unit [unit_of $start_name]
        } elseif {$start_port} {
            set class [expr {[get_name $start_pin] eq "scan_en" ? "scan_en" : "in_port"}]
            set unit [unit_of $end_name]
        } else {
            set unit [unit_of $end_name]
            set end_cell [get_property [get_property $end_pin instance] ref_name]
            if {[is_sram $start_inst]} {
                set class sram_read
            } elseif {[is_sram $end_inst]} {
                set class sram_in
            } elseif {[string match "*dlclkp*" $end_cell]} {
                set class gate
            } elseif {$from_tree ne $to_tree} {
                set class across
            } else {
                set class reg
            }
        }
        puts $file [join [list $check [format %.4f [get_property $path_end slack]] $class $pin \
            $from_tree $to_tree $unit $start_name $end_name] "\t"]
        incr count
    }
}
close $file

# Worst path of each check, in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} > $out.setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} > $out.hold.rpt
puts "capture_report: $count endpoints below $limit ns at $corner written to $out"
