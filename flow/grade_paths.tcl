# Setup endpoints of func_a at ss on a routed layout, under the present constraints: one line each
#
# Static timing only. The layout (GRADE_DEF) is read with its extracted parasitics at ss
# (GRADE_SPEF, or none for no wire load at all), and the constraints of func_a are read as committed, so a layout built for the
# 13.333 ns clock of release 1.2 is timed here at the 11.111 ns of the speed grade. Each endpoint
# with less than GRADE_SLACK ns of setup slack (default 0) gets one line on its worst path, in
# GRADE_OUT: slack, path class, unit, logic depth, cell and wire delay, startpoint and endpoint.
# flow/grade_table.py sums the lines by class and unit.
#
# Path classes
#   crossing   from a register of another clock, under a bound of the constraints
#   reg        register to register, by the endpoint's unit
#   sram_read  from an SRAM's read data, which comes after the falling edge of its clock
#   sram_in    into an SRAM's address, data, mask or select pins
#   gate       into a clock gate's enable
#   in_port    from an input port
#   out_port   to an output port

source flow/settings.tcl
set def $::env(GRADE_DEF)
set spef $::env(GRADE_SPEF)
set out $::env(GRADE_OUT)
set mode [expr {[info exists ::env(GRADE_MODE)] ? $::env(GRADE_MODE) : "func_a"}]
set limit [expr {[info exists ::env(GRADE_SLACK)] ? $::env(GRADE_SLACK) : 0.0}]
set max_paths [expr {[info exists ::env(GRADE_MAX_PATHS)] ? $::env(GRADE_MAX_PATHS) : 200000}]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}
read_liberty $slow_lib
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
read_def $def
if {$spef ne "none"} {
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The unit of a pin: the first part of its instance's name, u_corr for u_corr.slot[2]$_DFF_P_
proc unit_of {name} {
    regsub {^\\} $name {} name
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

proc is_sram {inst} {
    return [string match "sky130_sram_*" [get_property $inst ref_name]]
}

set ends [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
if {[llength $ends] >= $max_paths} {
    puts "Error: $max_paths paths, the most that the script lists; raise GRADE_MAX_PATHS"
    exit 1
}

set file [open $out w]
puts $file [join {slack class unit depth cell_ns wire_ns start end} "\t"]
set count 0
set seen {}
foreach path_end $ends {
    # An endpoint can end a rising and a falling path; the first listed is its worst.
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    if {[dict exists $seen $end_name]} continue
    dict set seen $end_name 1
    set slack [get_property $path_end slack]
    set start_pin [get_property $path_end startpoint]
    set start_name [get_full_name $start_pin]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set crossing [expr {$start_clock ne "" && $end_clock ne ""
        && [get_name $start_clock] ne [get_name $end_clock]}]
    set end_port [expr {[get_property $end_pin is_port]}]
    set start_port [expr {[get_property $start_pin is_port]}]

    # Cell and wire delay along the data path: an increment that ends on a cell's output is the
    # cell's, one that ends on an input pin or an output port is the wire's. The launching
    # register's clock to output counts as cell delay, its clock arrival as neither.
    set cell 0.0
    set wire 0.0
    set depth 0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
                incr depth
            }
        }
        set previous $arrival
    }

    if {$end_port} {
        set class out_port
        set unit [unit_of $start_name]
    } elseif {$start_port} {
        set class in_port
        set unit [unit_of $end_name]
    } else {
        set end_inst [get_property $end_pin instance]
        set start_inst [get_property $start_pin instance]
        set end_cell [get_property $end_inst ref_name]
        set unit [unit_of $end_name]
        if {$crossing} {
            set class crossing
        } elseif {[is_sram $start_inst]} {
            set class sram_read
        } elseif {[is_sram $end_inst]} {
            set class sram_in
        } elseif {[string match "*dlclkp*" $end_cell]} {
            set class gate
        } else {
            set class reg
        }
    }
    puts $file [join [list [format %.4f $slack] $class $unit $depth [format %.3f $cell] \
        [format %.3f $wire] $start_name $end_name] "\t"]
    incr count
}
close $file
puts "grade_paths: $count endpoints of $mode below $limit ns written to $out"
