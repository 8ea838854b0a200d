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
set partial 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name -> count]} {
        set partial $count
    }
    if {[string match "Found*" $name] || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads]} {
        incr loaded
        puts "check_spef: no parasitics on [get_full_name $net], driven by $name"
    } else {
        incr unloaded
    }
}
set nets [llength [get_nets *]]
puts "check_spef: $corner, $nets nets, $loaded loaded nets without parasitics, $partial in part, $unloaded unloaded drivers left out"
if {$loaded || $partial} {
    exit 1
}
