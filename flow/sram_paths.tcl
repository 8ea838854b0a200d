# Worst paths at the SRAM pins of sumbawa_cal, and their check and summary

source flow/settings.tcl

set estimate_note "Estimates: the SRAMs have typical Liberty only (tt, 1.8 V, 25 C), timed at ss and ff with a 10% derate."
set row_format "%-38s %-9s %-5s %13s  %-14s %s"

# Pins of port 0 by group, and whether paths end at them or pass through them
set pin_groups {
    address   to      {addr0*}
    data      to      {din0*}
    mask      to      {wmask0*}
    control   to      {csb0 web0}
    read_data through {dout0*}
}
set checks {setup max hold min}

# The layout tool runs this script for one mode and corner. Run by tclsh with arguments, it checks
# the reports of every scene and writes their summary.
if {$argc == 0} {
    set mode $::env(SRAM_MODE)
    set corner $::env(SRAM_CORNER)
    set out_dir $build_dir/views/timing
    file mkdir $out_dir

    # One corner and one mode per session, as the timing reports
    read_liberty [dict get $view_libs $corner]
    foreach master $sram_masters {
        read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
    }
    read_db $build_dir/final/$top.odb
    read_spef $build_dir/final/${top}_$corner.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    # SRAM instances by master
    set macros {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] in $sram_masters} {
            dict set macros [get_full_name $cell] $cell
        }
    }

    set out [open $out_dir/sram_paths_${mode}_$corner.txt w]
    puts $out "# SRAM paths of $top in $mode at $corner, on the final database and its extracted parasitics"
    puts $out "# $estimate_note"
    puts $out [format $row_format instance pins check slack_ns sram_pin start_or_end]
    foreach name [lsort -dictionary [dict keys $macros]] {
        set macro_pins [get_pins -of_objects [dict get $macros $name]]
        foreach {group direction patterns} $pin_groups {

            # A pin held at a constant, by a tie or by case analysis, has no path.
            set timed {}
            set held 0
            foreach pin $macro_pins {
                set pin_name [get_property $pin lib_pin_name]
                foreach pattern $patterns {
                    if {[string match $pattern $pin_name]} {
                        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                            incr held
                        } else {
                            lappend timed $pin
                        }
                    }
                }
            }

            foreach {check side} $checks {
                if {$timed eq {}} {
                    set state [expr {$held > 0 ? "constant" : "unconstrained"}]
                    puts $out [format $row_format $name $group $check $state - -]
                    continue
                }
                set worst {}
                foreach path [find_timing_paths -$direction $timed -path_delay $side -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq {} || $slack < [lindex $worst 0]} {
                        set worst [list $slack [get_full_name [get_property $path startpoint]] \
                            [get_full_name [get_property $path endpoint]]]
                    }
                }
                # In shift the read data's flops take SCD, and the constraints do not check hold
                # from registers to their D pins.
                if {$worst eq {}} {
                    set state [expr {$mode eq "shift" && $group eq "read_data" && $check eq "hold" ? "excepted" : "unconstrained"}]
                    puts $out [format $row_format $name $group $check $state - -]
                    continue
                }
                lassign $worst slack start end
                if {$direction eq "to"} {
                    set sram_pin [lindex [split $end /] end]
                    set far_end $start
                } else {
                    set sram_pin [lindex [split $start /] end]
                    set far_end $end
                }
                puts $out [format $row_format $name $group $check [format %.3f $slack] $sram_pin $far_end]
            }
        }
    }
    close $out
    exit 0
}

# Check and summary of the reports: folder, final netlist, modes, summary file
lassign $argv folder netlist modes out_file
set corners {ss ff}
set failures {}

# Every SRAM of the final netlist must appear in every report.
set in [open $netlist]
set text [read $in]
close $in
set expected {}
foreach {match master name} [regexp -all -inline -line "^\\s*([join $sram_masters |])\\s+\\\\?(\\S+)\\s*\\(" $text] {
    lappend expected $name
}
set expected [lsort -dictionary $expected]
if {$expected eq {}} {
    lappend failures "no SRAM in $netlist"
}

set results {}
foreach mode $modes {
    foreach corner $corners {
        set file $folder/sram_paths_${mode}_$corner.txt
        if {![file exists $file]} {
            lappend failures "no report $file"
            continue
        }
        set in [open $file]
        set lines [split [string trimright [read $in] \n] \n]
        close $in
        if {[lsearch -exact $lines "# $estimate_note"] < 0} {
            lappend failures "$file: no estimate note in the header"
        }
        set number 0
        foreach line $lines {
            incr number
            if {[string match "#*" $line] || [string match "instance *" $line]} {
                continue
            }
            set fields [regexp -inline {^(\S+)\s+(address|data|mask|control|read_data)\s+(setup|hold)\s+(-?\d+\.\d+|constant|unconstrained|excepted)\s+(\S+)\s+(\S+)$} $line]
            if {$fields eq {}} {
                lappend failures "$file line $number unparsed: $line"
                continue
            }
            lassign $fields -> name group check slack sram_pin far_end
            set key [list $mode $corner $name $group $check]
            if {[dict exists $results $key]} {
                lappend failures "$file line $number repeats $name $group $check"
            }
            if {$name ni $expected} {
                lappend failures "$file line $number: $name is no SRAM of the netlist"
            }
            if {$slack eq "unconstrained"} {
                lappend failures "$file line $number: no timed path for $name $group $check"
            }
            if {$slack eq "excepted" && !($mode eq "shift" && $group eq "read_data" && $check eq "hold")} {
                lappend failures "$file line $number: $name $group $check excepted outside shift-mode read data hold"
            }
            dict set results $key [list $slack $sram_pin $far_end]
        }
        foreach name $expected {
            foreach {group direction patterns} $pin_groups {
                foreach {check side} $checks {
                    if {![dict exists $results [list $mode $corner $name $group $check]]} {
                        lappend failures "$file: missing $name $group $check"
                    }
                }
            }
        }
    }
}

if {$failures ne {}} {
    foreach failure $failures {
        puts "sram_paths: FAIL $failure"
    }
    exit 1
}

# Worst slack of each macro over the modes, inputs and read data apart
set columns {}
foreach side {in read} {
    foreach check {setup hold} {
        foreach corner $corners {
            lappend columns [list $side $check $corner]
        }
    }
}
set worst {}
dict for {key value} $results {
    lassign $key mode corner name group check
    lassign $value slack sram_pin far_end
    if {$slack in {constant excepted}} {
        continue
    }
    set side [expr {$group eq "read_data" ? "read" : "in"}]
    foreach cell [list [list $name $side $check $corner] [list all $side $check $corner]] {
        if {![dict exists $worst $cell] || $slack < [lindex [dict get $worst $cell] 0]} {
            dict set worst $cell [list $slack $mode $name $group $sram_pin $far_end]
        }
    }
}

set out [open $out_file w]
puts $out "Worst slack in ns at the SRAM pins of $top over the modes [join $modes {, }],"
puts $out "timed on the final database and its extracted parasitics, one mode and corner a session."
puts $out $estimate_note
puts $out ""
puts $out [format "%-38s %-35s %s" "" "into address, data, mask, control" "out of read data"]
set title [format "%-38s" instance]
foreach column $columns {
    append title [format " %8s" "[lindex $column 1] [lindex $column 2]"]
}
puts $out $title
foreach name $expected {
    set row [format "%-38s" $name]
    foreach column $columns {
        set cell [list $name {*}$column]
        set slack "-"
        if {[dict exists $worst $cell]} {
            set slack [format %.3f [lindex [dict get $worst $cell] 0]]
        }
        append row [format " %8s" $slack]
    }
    puts $out $row
}
puts $out ""
puts $out "Worst path of each column"
foreach column $columns {
    lassign $column side check corner
    set cell [list all {*}$column]
    if {![dict exists $worst $cell]} {
        puts $out [format "%-5s %-5s %-3s -" $side $check $corner]
        continue
    }
    lassign [dict get $worst $cell] slack mode name group sram_pin far_end
    set link [expr {$side eq "in" ? "$far_end to $name/$sram_pin" : "$name/$sram_pin to $far_end"}]
    puts $out [format "%-5s %-5s %-3s %8.3f  %-7s %s" $side $check $corner $slack $mode $link]
}
close $out
puts "sram_paths: [dict size $results] lines in [expr {[llength $modes] * [llength $corners]}] reports,\
    [llength $expected] SRAMs, summary in $out_file"
