# ECO cone mapped onto the spare cell types alone, for the least area
# gatesyn tools/eco_map.tcl OUT_NETLIST CONE LIBERTY CELLS...

lassign $argv out_netlist cone_file liberty
set allowed [lrange $argv 3 end]

set_thread_count 4

read_liberty $liberty

# Every cell but the spare types is barred
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $allowed $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred
unset_dont_use $allowed

set_port_buffer -none
set tie [lsearch -inline -glob $allowed *conb*]
if {$tie ne ""} {
    set_tie_cells -high [list $tie HI] -low [list $tie LO] -shared
}

read_rtl -top eco_cone $cone_file
synthesize -goal area -effort max

report_cell_usage -flat
write_netlist $out_netlist
