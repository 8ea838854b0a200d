# Checks of the placed design in one mode

source flow/settings.tcl
source flow/load.tcl
set mode $::env(CHECK_MODE)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
load_stage $stage [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set block [ord::get_db_block]
set failures {}

# Constraints
# Every endpoint is timed and no register goes unclocked. An endpoint that is bounded only by a
# set_max_delay from an asynchronous port counts as timed, a port that carries a generated clock
# is no data endpoint, and a clock pin tied off by a constant needs no clock.
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $setup_report
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
proc tied_off {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
        if {[string match *conb* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}
proc timed_by_exception {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        return 0
    }
    with_output_to_variable paths { report_checks -to $pins }
    string match "*slack (*" $paths
}
set heading ""
foreach line [split $setup_report "\n"] {
    if {[string match "Warning:*" $line]} {
        set heading [string range $line 9 end]
        continue
    }
    set item [string trim $line]
    if {$item eq "" || $heading eq ""} continue
    if {[string match "*unconstrained endpoints*" $heading]} {
        if {$item in $clock_sources || [timed_by_exception $item]} continue
    } elseif {[string match "*unclocked*" $heading]} {
        if {[tied_off $item]} continue
    }
    lappend failures "$mode: $item ($heading)"
}

# Macros
# Each lies inside the core on the manufacturing grid, and no two overlap.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}

# Supplies
# Every supply pin is on its net, and each net reaches all its pins through the grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid of $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    error "[llength $failures] failures in $mode"
}
puts "check_placed $mode: pass"
