# Insertion delay and skew of cal_clk and rc_clk on the routed design, on both clock edges where
# a pin uses the falling one

source flow/settings.tcl
set_thread_count $thread_count
set out_dir $build_dir/final

# Limits, which the environment may tighten
foreach name {cal_clk_insertion_limit cal_clk_skew_limit rc_clk_insertion_limit rc_clk_skew_limit} {
    if {[info exists ::env([string toupper $name])]} {
        set $name $::env([string toupper $name])
    }
}

read_liberty $slow_lib
set sram_libs [lmap master $sram_masters {expr {"$kit_dir/${master}_TT_1p8V_25C.lib"}}]
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $out_dir/$top.odb
set ::clock_tree_built 1
foreach mode {func_a func_b} {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_ss -mode $mode -liberty [concat $slow_lib $sram_libs]
}
read_spef $out_dir/${top}_ss.spef

# Timing at ss_100C_1v60 on the extracted parasitics, with the derates of the constraints.
# Insertion counts from the source clock's port, through the clock mux, to the clock pins of
# the registers and SRAMs. Skew is the latest late arrival less the earliest early one, without
# credit for the part of the tree that two sinks share.
proc latency {mode clock} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    with_output_to_variable text {
        report_clock_latency -clock $clock -scenes ${mode}_ss -digits 3
    }
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n\s*([-\d.]+)\s+skew} $text -> early late skew]} {
        error "no latency of $clock in $mode"
    }
    list $early $late $skew
}

set misses 0
set lines [list [format "%-7s %-8s %-19s %-9s %-13s %s" mode clock "insertion ns" "skew ns" "limits ns" verdict]]
foreach {mode clock insertion_limit skew_limit} [list \
        func_a cal_clk $cal_clk_insertion_limit $cal_clk_skew_limit \
        func_b cal_clk $cal_clk_insertion_limit $cal_clk_skew_limit \
        func_a rc_clk $rc_clk_insertion_limit $rc_clk_skew_limit] {
    lassign [latency $mode $clock] early late skew
    set pass [expr {$late <= $insertion_limit && $skew <= $skew_limit}]
    incr misses [expr {!$pass}]
    lappend lines [format "%-7s %-8s %5.2f to %5.2f     %5.2f     %4.2f / %4.2f   %s" $mode $clock \
        $early $late $skew $insertion_limit $skew_limit [expr {$pass ? "pass" : "MISS"}]]
}

# Registers behind the clock gates
# The same figures over the clock pins behind a copy of a bank's clock gate, from each pin's
# own early and late arrival, and over all of cal_clk's register pins for comparison. A pin
# without an arrival fails the report. The AHB slave's configuration gate is on hclk: the pins
# behind gates that are not cal_clk registers are counted apart, and a mode with no cal_clk
# register behind a gate fails the report.
proc pin_arrivals {mode pin} {
    with_output_to_variable text {
        report_arrival -scene ${mode}_ss -digits 4 $pin
    }
    if {![regexp {\(cal_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no cal_clk arrival at [get_full_name $pin] in $mode"
    }
    list $early $late
}

proc register_pins {net} {
    set pins {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[regexp {__(clkbuf|clkdlybuf4s\d+|buf)_} [[$inst getMaster] getName]]} {
            lappend pins {*}[register_pins [[$inst findITerm X] getNet]]
        } else {
            lappend pins [get_pins [$inst getName]/[[$sink getMTerm] getName]]
        }
    }
    return $pins
}

set block [ord::get_db_block]
set gated {}
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match u_clock_mux* [$inst getName]]} continue
    lappend gated {*}[register_pins [[$inst findITerm GCLK] getNet]]
}
if {[llength $gated] == 0} {
    error "no register behind a clock gate"
}
foreach mode {func_a func_b} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set all_pins [all_registers -clock cal_clk -rise_clock cal_clk -edge_triggered -clock_pins]
    set cal_names [dict create]
    foreach pin $all_pins {
        dict set cal_names [get_full_name $pin] 1
    }
    set gated_cal {}
    set other 0
    foreach pin $gated {
        if {[dict exists $cal_names [get_full_name $pin]]} {
            lappend gated_cal $pin
        } else {
            incr other
        }
    }
    if {[llength $gated_cal] == 0} {
        error "no cal_clk register behind a clock gate in $mode"
    }
    lappend lines [format "%-7s %d register pins behind gates of other clocks, not counted" $mode $other]
    foreach {group pins} [list "behind gates" $gated_cal "all registers" $all_pins] {
        set earliest ""
        set latest ""
        foreach pin $pins {
            lassign [pin_arrivals $mode $pin] early late
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
        }
        set skew [expr {$latest - $earliest}]
        set pass [expr {$latest <= $cal_clk_insertion_limit && $skew <= $cal_clk_skew_limit}]
        incr misses [expr {!$pass}]
        lappend lines [format "%-7s %-8s %5.2f to %5.2f     %5.2f     %4.2f / %4.2f   %s   %s, %d pins" $mode cal_clk \
            $earliest $latest $skew $cal_clk_insertion_limit $cal_clk_skew_limit [expr {$pass ? "pass" : "MISS"}] \
            $group [llength $pins]]
    }
}

# Falling edges
# The SRAMs give their read data after the falling edge of their clock, and a lockup latch opens
# on it. Each such pin's rising and falling arrival, each from its own edge at the root, and the
# cal_clk figures again with these pins counted at both edges.
proc edge_arrivals {mode pin} {
    with_output_to_variable text {
        report_arrival -scene ${mode}_ss -digits 4 $pin
    }
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock rise_early rise_late]} {
        return ""
    }
    if {![regexp {\(\S+ v\) r [-\d.:]+ f ([-\d.]+):([-\d.]+)} $text -> fall_early fall_late]} {
        error "no falling arrival at [get_full_name $pin] in $mode"
    }
    set half [expr {0.5 * [get_property [get_clocks $clock] period]}]
    list $clock $rise_early $rise_late [expr {$fall_early - $half}] [expr {$fall_late - $half}]
}

set falling {}
set srams 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_sram_* $master]} {
        incr srams
        set clocked 0
        foreach term {clk0 clk1} {
            set pin [get_pins [$inst getName]/$term]
            if {[llength [edge_arrivals func_a $pin]]} {
                lappend falling $pin
                incr clocked
            }
        }
        if {!$clocked} {
            error "SRAM [$inst getName] has no clock arrival"
        }
    } elseif {[string match *__dlxtn_* $master]} {
        lappend falling [get_pins [$inst getName]/GATE_N]
    }
}
if {$srams == 0} {
    error "no SRAM found"
}
set both {}
lappend lines "" [format "%-7s %-8s %-19s %-19s %-9s %s" mode clock "rise ns" "fall ns" "fall-rise" "pin"]
foreach mode {func_a func_b} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock cal_clk -rise_clock cal_clk -edge_triggered -clock_pins] {
        lassign [pin_arrivals $mode $pin] early late
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    foreach pin $falling {
        set arrivals [edge_arrivals $mode $pin]
        if {![llength $arrivals]} {
            error "no clock arrival at [get_full_name $pin] in $mode"
        }
        lassign $arrivals clock rise_early rise_late fall_early fall_late
        lappend lines [format "%-7s %-8s %5.2f to %5.2f      %5.2f to %5.2f      %+5.2f     %s" $mode $clock \
            $rise_early $rise_late $fall_early $fall_late [expr {$fall_late - $rise_late}] [get_full_name $pin]]
        if {$clock eq "cal_clk"} {
            set earliest [tcl::mathfunc::min $earliest $rise_early $fall_early]
            set latest [tcl::mathfunc::max $latest $rise_late $fall_late]
        }
    }
    set skew [expr {$latest - $earliest}]
    set pass [expr {$latest <= $cal_clk_insertion_limit && $skew <= $cal_clk_skew_limit}]
    incr misses [expr {!$pass}]
    lappend both [format "%-7s %-8s %5.2f to %5.2f     %5.2f     %4.2f / %4.2f   %s   registers and the pins above, both edges" \
        $mode cal_clk $earliest $latest $skew $cal_clk_insertion_limit $cal_clk_skew_limit [expr {$pass ? "pass" : "MISS"}]]
}
lappend lines "" [format "%-7s %-8s %-19s %-9s %-13s %s" mode clock "insertion ns" "skew ns" "limits ns" verdict] {*}$both

# Forwarded clocks
# For reference: where dec_clk and gd_clk reach their pins against the mean register arrival,
# late, in func_a.
set_mode func_a
proc late_arrival {pin} {
    with_output_to_variable text {
        report_arrival -scene func_a_ss -digits 4 $pin
    }
    if {[regexp {\(cal_clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        return $late
    }
    return ""
}
set arrivals {}
foreach pin [all_registers -clock cal_clk -rise_clock cal_clk -edge_triggered -clock_pins] {
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set forwarded [format "forwarded clocks, func_a late: registers' mean %.2f ns" $mean]
foreach port {dec_clk gd_clk} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"]
    append forwarded [format ", %s %.2f ns" $port [late_arrival $driver]]
}
lappend lines "" $forwarded

set report [open $out_dir/clock_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$misses} {
    puts "clock_report: $misses figures miss their limits"
    exit 1
}
