# Parasitics of one corner read back onto the hand-off netlist, as the chip's timer reads them

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set view_dir $build_dir/views
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$view_dir/$top.v"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$view_dir/${top}_$corner.spef"}]

read_liberty [dict get $view_libs $corner]
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
read_verilog $netlist
link_design $top
read_spef $spef

# A driver without parasitics counts only where its net has a load. The report also lists the
# unconnected outputs of adders, tie cells and the SRAMs' second port, which have no net.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set loaded 0
set unloaded 0
set unknown 0
set partial ""
set listed ""
foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name -> count]} {
        set partial $count
        continue
    }
    if {[regexp {^Found (\d+) unannotated} $name -> count]} {
        set listed $count
        continue
    }
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        incr unknown
        puts "check_spef: no pin or port $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
        incr loaded
        puts "check_spef: no parasitics on [get_full_name $net], driven by $name"
    } else {
        incr unloaded
    }
}

# The report must have been read in full, or the check fails.
if {$listed eq "" || $partial eq "" || $listed != $loaded + $unloaded + $unknown} {
    puts "check_spef: the annotation report was not read in full"
    exit 1
}
set nets [llength [get_nets *]]
puts "check_spef: $corner, $nets nets, $loaded loaded nets without parasitics, $partial in part, $unloaded unloaded drivers left out"
if {$loaded || $partial || $unknown} {
    exit 1
}
